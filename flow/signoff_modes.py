#!/usr/bin/env python3
"""Print the modes of a sign-off configuration as words NAME=SDC[,SDC...], for the constraints of each mode among
the hand-off views (flow/views.tcl)."""

import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    modes = tomllib.load(handle).get("mode", [])
if not modes:
    sys.exit("%s names no mode" % sys.argv[1])
print(" ".join("%s=%s" % (mode["name"], ",".join(mode["sdc"])) for mode in modes))
