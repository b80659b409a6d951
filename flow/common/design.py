# =============================================================================
# design.py : make variables from a level's design description
# =============================================================================

import glob
import json
import os
import sys

design = json.load(open(sys.argv[1]))
files = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
clocks = [clock["port"] for clock in design["clocks"]]

# A hardened level listed among the macros brings its own views from its
# flow (BLOCK_LEFS, BLOCK_LIBS), so only the kit's macros are named here.
macros = [name for name in design["macros"] if not os.path.exists(f"designs/{name}.json")]

print(f"TOP       := {design['top']}")
print(f"RTL_FILES := {' '.join(files)}")
print(f"MACROS    := {' '.join(macros)}")
print(f"CLOCKS    := {', '.join(clocks)}")
