#!/usr/bin/env python3
# Result valid without reset
# Fault: the result queue's occupied bits, which drive res_valid, lose their reset.

import re
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])

# Copy the RTL
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
print(f"Bad input: copied {source} to {target}", flush=True)

# Drop the reset branch of the occupied register
path = target / "sf_result_queue.sv"
text = path.read_text()
pattern = r"if \(!rst_n\) begin\s*occupied <= '0;\s*end else begin"
changed, count = re.subn(pattern, "begin", text)
if count != 1:
    print(f"Bad input: found {count} resets of occupied in {path}, expected 1", flush=True)
    sys.exit(1)
path.write_text(changed)
print(f"Bad input: occupied in {path} has no reset", flush=True)
