#!/usr/bin/env python3
"""Bad input for the floorplan check"""

import re
import sys

# Turn the first SRAM of a placed DEF to R0, which puts its address pins at the north end
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(-\s+\S+\s+fakeram_256x128\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)")
turned, count = pattern.subn(lambda match: match[1] + "N", text, count=1)
if count != 1:
    sys.exit(f"{source}: no fixed SRAM to turn")
open(target, "w").write(turned)
print(f"wrote {target} with one SRAM turned to R0")
