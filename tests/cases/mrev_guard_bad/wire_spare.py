#!/usr/bin/env python3
"""Copy of 1.3's final DEF in which a spare that 1.4 uses already drives a net of its own."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_path).read()
nets = re.search(r"^NETS (\d+) ;$", text, re.M)
if not nets:
    sys.exit("wire_spare: no NETS section")
if not re.search(r"^    - spare_c45_nor2_0 NOR2x1_ASAP7_75t_L ", text, re.M):
    sys.exit("wire_spare: no spare_c45_nor2_0 in the DEF")
stub = "    - spare_c45_stub ( spare_c45_nor2_0 Y ) + USE SIGNAL ;\n"
head = text[:nets.start(1)] + str(int(nets.group(1)) + 1) + text[nets.end(1):]
line_end = head.index("\n", nets.start()) + 1
open(args.out, "w").write(head[:line_end] + stub + head[line_end:])
print("wire_spare: spare_c45_nor2_0/Y drives spare_c45_stub")
