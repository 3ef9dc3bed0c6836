#!/usr/bin/env python3
"""Write a copy of the register file whose staging write bus takes the reg reset."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
anchor = text.index("mask_write_port <= 1'b0;")
start = text.rindex("always_ff @(posedge clk or posedge mask_reset)", 0, anchor)
planted = text[:start] + text[start:anchor].replace("mask_reset", "reset") + text[anchor:]
if planted == text:
    sys.exit("write_bus_plant: the write bus block was not found")
open(target, "w").write(planted)
