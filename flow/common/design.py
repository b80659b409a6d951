# =============================================================================
# design.py : make variables from a level's design description
# =============================================================================

import glob
import json
import sys

design = json.load(open(sys.argv[1]))
files = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
clocks = [clock["port"] for clock in design["clocks"]]

print(f"TOP       := {design['top']}")
print(f"RTL_FILES := {' '.join(files)}")
print(f"MACROS    := {' '.join(design['macros'])}")
print(f"CLOCKS    := {', '.join(clocks)}")
