#!/usr/bin/env python3
# Copy a folder of flow endpoint reports with one slack moved

import glob
import os
import shutil
import sys

source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
os.makedirs(target, exist_ok=True)
for path in glob.glob(os.path.join(source, "*.ends")):
    shutil.copy(path, target)
path = os.path.join(target, "6_final_slow_eco.txt.ends")
lines = open(path).read().splitlines()
worst = min((line for line in lines if line.startswith("max\t")), key=lambda line: float(line.split("\t")[2]))
side, endpoint, slack = worst.split("\t")
lines[lines.index(worst)] = f"{side}\t{endpoint}\t{float(slack) + shift:.4f}"
open(path, "w").write("\n".join(lines) + "\n")
print(f"moved the flow's setup slack at {endpoint} by {shift} ns")
