#!/usr/bin/env python3
# Hand-off stage runner

import os
import pathlib

import flow_stage

# Keep the stamps in the folder that the hand-off names
flow_stage.STAMPS = pathlib.Path(os.environ.get("HANDOFF_STAMPS", str(flow_stage.STAMPS)))

if __name__ == "__main__":
    flow_stage.main()
