#!/usr/bin/env python3
# ============================================================================
# idle_config.py : the top's idle configuration with the tile's idle figure
# ============================================================================
# Usage: idle_config.py TEMPLATE TILE_REPORT
# Prints TEMPLATE (signoff/tlr_idle.toml) with TILE_IDLE_MW replaced by the
# power_mw figure of the tile's idle run (its report.json). A missing
# figure or placeholder is an error.

import json
import sys

template, report = sys.argv[1:3]
text = open(template).read()
if "TILE_IDLE_MW" not in text:
    sys.exit(f"idle_config.py: no TILE_IDLE_MW in {template}")
figures = json.load(open(report)).get("figures", {})
if "power_mw" not in figures:
    sys.exit(f"idle_config.py: no power_mw in {report}")
header = f"# Written by scripts/idle_config.py from {template} and {report}.\n"
print(header + text.replace("TILE_IDLE_MW", f"{figures['power_mw']:.6f}"), end="")
