#!/usr/bin/env python3
# ---------------------------------------------------------------
# rotate_macro.py : placed DEF with one LLR macro turned R90
# ---------------------------------------------------------------
"""Write a copy of a placed DEF in which the first LLR macro is rotated.

python3 tests/cases/rotate_macro.py build/flow/placed.def build/flow/rotated_macro.def
check_floorplan.py must report a miss on macro orientation for the copy.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(RM_IHPSG13_2P_512x32_c2_bm_bist \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(N|FS)( ;)")
text, count = pattern.subn(r"\1E\3", text, count=1)
if count != 1:
    sys.exit(f"rotate_macro: no LLR macro found in {source}")
open(target, "w").write(text)
