# Pass and fail lines of the project's own checks

import sys


class Tally:
    """Counts PASS and FAIL lines; a check with no PASS line fails."""

    def __init__(self, name):
        self.name = name
        self.passes = 0
        self.failures = 0

    def verdict(self, ok, text):
        if ok:
            self.passes += 1
            print(f"PASS  {text}", flush=True)
        else:
            self.failures += 1
            print(f"FAIL  {text}", flush=True)
        return ok

    def finish(self):
        passed = self.failures == 0 and self.passes > 0
        print(f"{self.name}: {self.passes} passed, {self.failures} failed")
        print(f"{self.name}: {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)
