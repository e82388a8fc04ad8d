--- a/model/dbs_model.py
+++ b/model/dbs_model.py
@@ -57,6 +57,7 @@
 class Config:
     enable: int = 1
     lock_en: int = 0
+    lock_hold: int = 0
     range_walk: int = 0
     accel: int = 0
     doppler_init: int = 0
@@ -88,7 +89,7 @@
         result = []
         for offset, name, bits in self.FIELDS:
             result.append((offset, getattr(self, name) & ((1 << bits) - 1)))
-        control = (self.enable & 1) | ((self.lock_en & 1) << 1)
+        control = (self.enable & 1) | ((self.lock_en & 1) << 1) | ((self.lock_hold & 1) << 2)
         result.append((0x00, control))
         return result
 
@@ -250,6 +251,8 @@
 def loop_update(F, C, cfg, first):
     if first or not (cfg.lock_en & 1):
         return cfg.doppler_init & 0xFFFF
+    if cfg.lock_hold & 1:
+        return F & 0xFFFF
     gain = cfg.loop_gain & 7
     bias = (1 << (gain - 1)) if gain else 0
     delta = (C * 8 + bias) >> gain
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -6,6 +6,7 @@
 import pathlib
 import random
 import sys
+from dataclasses import replace
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 import dbs_model as model
@@ -18,6 +19,7 @@
 RANGE_BINS = model.RANGE_BINS
 SUBPATCH = model.SUBPATCH_SAMPLES
 FULL = 32767
+LOCK_HOLD_RACES = 12
 
 
 def q88(pixels):
@@ -71,7 +73,7 @@
 
 
 def config(**fields):
-    settings = dict(enable=1, lock_en=0, range_walk=0, accel=0, doppler_init=0, loop_gain=0,
+    settings = dict(enable=1, lock_en=0, lock_hold=0, range_walk=0, accel=0, doppler_init=0, loop_gain=0,
                     range_start=0, range_step=0, angle_center=0, angle_step=0, tile_x0=0, tile_y0=0,
                     tile_subpatches=1)
     settings.update(fields)
@@ -118,13 +120,14 @@
     def add_beats(self, beats):
         self.beats.extend((data, last, user, 0) for data, last, user in beats)
 
-    def set_config(self, cfg, subpatch, beat):
+    def set_config(self, cfg, subpatch, beat, force=()):
         # A write inside the fill of a subpatch applies to that subpatch
-        self.schedule.append((beat, subpatch, cfg))
+        # Offsets in force are written even when unchanged.
+        self.schedule.append((beat, subpatch, cfg, force))
 
     def lookup(self, index):
         chosen = self.schedule[0][2]
-        for _, subpatch, cfg in self.schedule:
+        for _, subpatch, cfg, _ in self.schedule:
             if subpatch <= index:
                 chosen = cfg
         return chosen
@@ -132,9 +135,9 @@
     def register_writes(self):
         writes = []
         previous = None
-        for beat, _, cfg in self.schedule:
+        for beat, _, cfg, force in self.schedule:
             for offset, data in cfg.writes():
-                if previous is None or dict(previous.writes())[offset] != data:
+                if previous is None or dict(previous.writes())[offset] != data or offset in force:
                     writes.append((beat, offset, data))
             previous = cfg
         return writes
@@ -406,10 +409,138 @@
     print(f"make_cases: bist keeps {kept_fraction(cfg):.2f} of the deposits")
     case.write(case.run())
 
+
+def make_tiles_hold():
+    # The tiles case with LOCK_HOLD set from subpatch 1 to 3, for the control resets
+    generator = random.Random(12)
+    case = Case("tiles_hold")
+    cfg = config(lock_en=1, loop_gain=1, doppler_init=0xF400, accel=0xFFEC, range_walk=2,
+                 tile_subpatches=1, **map_geometry(0xF000, 0xA0, 18, 0x68, -28, 12))
+    case.set_config(cfg, 0, 0)
+    case.set_config(replace(cfg, lock_hold=1), 1, SUBPATCH + 1024)
+    case.set_config(replace(cfg, lock_hold=1, doppler_init=0x0200), 2, 2 * SUBPATCH + 1024)
+    case.set_config(replace(cfg, doppler_init=0x0200), 4, 4 * SUBPATCH + 1024)
+    for _ in range(5):
+        case.add_subpatch(scene(generator, doppler_bins=-2.2, accel=-20, noise=0.05, targets=8, clutter=0.3))
+    block = case.run()
+    print(f"make_cases: tiles_hold offsets {[f'{f:04x}' for f in block.doppler_est]}")
+    case.write(block)
+
+
+def control(cfg):
+    return dict(cfg.writes())[0x00]
+
+
+def lock_hold_plan():
+    # Subpatches as (configuration, Doppler centroid of the scene, configuration after a racing write or None)
+    geometry = map_geometry(0x1000, 0x80, 20, 0x70, 0, 18)
+    base = config(lock_en=1, loop_gain=2, doppler_init=0x0400, accel=23, range_walk=2, tile_subpatches=1,
+                  **geometry)
+    plan = []
+
+    # Hold in mid-run while the centroid moves, then let the loop resume
+    plan.append((base, 2.6, None))
+    plan.append((base, 2.9, None))
+    plan.append((base, 3.2, None))
+    plan.append((replace(base, lock_hold=1), 3.6, None))
+    plan.append((replace(base, lock_hold=1, loop_gain=0, doppler_init=0x2222), 4.0, None))
+    plan.append((replace(base, lock_hold=1, loop_gain=0, doppler_init=0x2222), 4.4, None))
+    plan.append((replace(base, loop_gain=1, doppler_init=0x2222), 4.4, None))
+    plan.append((replace(base, loop_gain=1, doppler_init=0x2222), 4.0, None))
+
+    # Hold with LOCK_EN clear, then hold of the offset that DOPPLER_INIT gave
+    plan.append((replace(base, lock_en=0, lock_hold=1, doppler_init=0x1234), 3.0, None))
+    plan.append((replace(base, lock_hold=1, doppler_init=0x0C00), 3.0, None))
+    plan.append((replace(base, doppler_init=0x0C00), 3.0, None))
+
+    # Writes of CTRL against the read start, each after a subpatch with the loop off and one with it on
+    # From old (1, 0) to (1, 1) and back, and from (1, 0) to (0, 1) and back, as (LOCK_EN, LOCK_HOLD).
+    kinds = (((1, 0), (1, 1)), ((1, 1), (1, 0)), ((1, 0), (0, 1)), ((0, 1), (1, 0)))
+    generator = random.Random(20)
+    for point in range(LOCK_HOLD_RACES):
+        (old_en, old_hold), (new_en, new_hold) = kinds[point % 4]
+        start = replace(base, lock_en=0, doppler_init=0x0400 + 0x0100 * point, loop_gain=2 + point % 2)
+        plan.append((start, generator.uniform(2.0, 4.5), None))
+        plan.append((replace(start, lock_en=1), generator.uniform(2.0, 4.5), None))
+        old = replace(start, lock_en=old_en, lock_hold=old_hold)
+        new = replace(start, lock_en=new_en, lock_hold=new_hold)
+        plan.append((old, generator.uniform(2.0, 4.5), new))
+    plan.append((replace(base, lock_en=0, doppler_init=0x0300), 3.0, None))
+    return plan
+
+
+def make_lock_hold():
+    # The hold cases in sequence, with both outcomes of each write against a read start
+    generator = random.Random(19)
+    plan = lock_hold_plan()
+    old_case = Case("lock_hold")
+    new_case = Case("lock_hold")
+    races = []
+    forced = False
+    for index, (cfg, bins, new) in enumerate(plan):
+        beat = index * SUBPATCH + 1024 if index else 0
+        force = (0x00,) if forced else ()
+        old_case.set_config(cfg, index, beat, force)
+        new_case.set_config(new or cfg, index, beat, force)
+        forced = new is not None
+        if new is not None:
+            races.append((index, control(cfg), control(new)))
+        samples = scene(generator, doppler_bins=bins, accel=23, noise=0.03, targets=5, clutter=0.25)
+        old_case.add_subpatch(samples)
+        new_case.add_subpatch(samples)
+    print(f"make_cases: lock_hold keeps {kept_fraction(plan[0][0]):.2f} of the deposits")
+    old_block = old_case.run()
+    new_block = new_case.run()
+
+    # Check that only the racing subpatches differ, and that every outcome shows
+    racing = {index for index, _, _ in races}
+    for index in range(len(plan)):
+        same_tile = old_block.tiles[index] == new_block.tiles[index]
+        same_offset = old_block.doppler_est[index] == new_block.doppler_est[index]
+        if (index in racing) == (same_tile or same_offset):
+            raise SystemExit(f"make_cases: lock_hold subpatch {index} does not tell old from new")
+    for index, old_control, new_control in races:
+        offsets = f"offset {old_block.doppler_est[index]:04x} or {new_block.doppler_est[index]:04x}"
+        if old_control ^ new_control == 0x6:
+            # A mix of the two bits holds the offset before
+            held = old_block.doppler_est[index - 1]
+            if held in (old_block.doppler_est[index], new_block.doppler_est[index]):
+                raise SystemExit(f"make_cases: lock_hold subpatch {index} does not tell a mix from old and new")
+            offsets += f", {held:04x} if mixed"
+        print(f"make_cases: lock_hold write at the read of subpatch {index}, CTRL {old_control:x} to "
+              f"{new_control:x}, {offsets}")
+    print(f"make_cases: lock_hold offsets {[f'{f:04x}' for f in old_block.doppler_est]}")
+
+    # Write the old outcome as the case, the new one beside it
+    old_case.write(old_block)
+    folder = CASES / old_case.name
+    lines = [f"{(last << 64) | data:017x}" for tile in new_block.tiles for data, last in tile]
+    Case._save(folder / "alternate.hex", "{tlast, tdata} per map beat, new value at every racing write", lines)
+    lines = [f"{new:04x}{old:04x}" for old, new in zip(old_block.doppler_est, new_block.doppler_est)]
+    Case._save(folder / "offsets.hex", "{DOPPLER_EST new, DOPPLER_EST old} per subpatch", lines)
+    lines = [f"{index:04x}{old:02x}{new:02x}" for index, old, new in races]
+    Case._save(folder / "races.hex", "{subpatch, old CTRL, new CTRL} per write against a read start", lines)
+
+    # Hold from the first subpatch after a core reset
+    case = Case("lock_hold_reset")
+    held = replace(plan[0][0], lock_hold=1, doppler_init=0x0A5C)
+    case.set_config(held, 0, 0)
+    case.set_config(replace(held, doppler_init=0x0B00), 1, SUBPATCH + 1024)
+    case.set_config(replace(held, lock_hold=0, doppler_init=0x0B00), 2, 2 * SUBPATCH + 1024)
+    for bins in (2.4, 2.8, 3.1):
+        case.add_subpatch(scene(generator, doppler_bins=bins, accel=23, noise=0.03, targets=5, clutter=0.25))
+    block = case.run()
+    print(f"make_cases: lock_hold_reset offsets {[f'{f:04x}' for f in block.doppler_est]}")
+    case.write(block)
+    lines = [f"{f:04x}{f:04x}" for f in block.doppler_est]
+    Case._save(CASES / case.name / "offsets.hex", "{DOPPLER_EST new, DOPPLER_EST old} per subpatch", lines)
+
+
 def main():
     makers = {"workload": make_workload, "tiles": make_tiles, "one_pixel": make_one_pixel,
               "distances": make_distances, "full_scale": make_full_scale, "framing": make_framing,
-              "corners": make_corners, "bist": make_bist}
+              "corners": make_corners, "bist": make_bist, "tiles_hold": make_tiles_hold,
+              "lock_hold": make_lock_hold}
     chosen = sys.argv[1:] or list(makers)
     for name in chosen:
         makers[name]()
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -277,6 +277,16 @@
     ok = block.doppler_est == [100, step] and abs(step - 3 * 2048) <= 128 and abs(block.centroids[1]) <= 16
     report("clutter lock at gain 0", ok, f"(F {block.doppler_est}, C {block.centroids})")
 
+    # Hold the offset, with a restart and a clear LOCK_EN ahead of the hold
+    configs = [model.Config(lock_en=1, lock_hold=1, doppler_init=100), model.Config(lock_en=1, doppler_init=200),
+               model.Config(lock_en=1, lock_hold=1, doppler_init=300), model.Config(lock_hold=1, doppler_init=400),
+               model.Config(lock_en=1, lock_hold=1, doppler_init=500)]
+    block = model.Block()
+    block.run(good * 5, lambda index: configs[index])
+    step = (100 + 8 * block.centroids[0]) & 0xFFFF
+    ok = block.doppler_est == [100, step, step, 400, 400] and step != 100
+    report("clutter lock hold", ok, f"(F {block.doppler_est})")
+
     # Stop taking beats once disabled
     block = model.Block()
     configs = lambda index: model.Config(enable=int(index < 1))
