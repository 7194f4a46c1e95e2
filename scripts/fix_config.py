#!/usr/bin/env python3
# ============================================================================
# fix_config.py : a fix's sign-off configuration from its template
# ============================================================================
# Usage: fix_config.py TEMPLATE FIX_DIR BASE_DEF CHANGED_NETS
# Prints TEMPLATE (signoff/tlr_tile_fix.toml or signoff/tlr_fix.toml) with
# FIX_DIR, BASE_DEF and FIX_NETS replaced: the fix's folder, the routed
# base's DEF, and the number of nets listed in CHANGED_NETS, which bounds
# the frozen check's nets_rerouted. A missing placeholder or an empty list
# is an error.

import sys

template, fix_dir, base_def, changed = sys.argv[1:5]
text = open(template).read()
for placeholder in ("FIX_DIR", "BASE_DEF", "FIX_NETS"):
    if placeholder not in text:
        sys.exit(f"fix_config.py: no {placeholder} in {template}")
nets = [name for name in open(changed).read().split() if name]
if not nets:
    sys.exit(f"fix_config.py: no net in {changed}")
header = f"# Written by scripts/fix_config.py from {template}, {base_def} and {changed}.\n"
text = text.replace("FIX_NETS", str(len(nets))).replace("BASE_DEF", base_def).replace("FIX_DIR", fix_dir)
print(header + text, end="")
