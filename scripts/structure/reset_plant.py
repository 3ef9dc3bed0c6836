#!/usr/bin/env python3
"""Write a copy of the page ring whose write pointer takes the bridge reset as a synchronous term."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
anchor = "      if (both_written)\n        written <= written + 32'd1;"
if text.count(anchor) != 1:
    sys.exit("reset_plant: the write pointer step was not found once")
planted = text.replace(anchor, anchor.replace("(both_written)", "(both_written && !bridge_reset)"))
open(target, "w").write(planted)
