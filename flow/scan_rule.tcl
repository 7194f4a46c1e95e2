# ============================================================================
# scan_rule.tcl : which scan flops the chains hold
# ============================================================================
# Every scan stage and check takes its chain members from this rule. A
# spare flop (a name that starts with spare_) is a scan flop outside the
# chains: its D, SI, SE and clock pins are tied low and its QN is open
# until a metal-only fix uses it (specification, section 12.4).

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc is_chain_flop {inst} {
    return [expr {[is_scan_flop $inst] && ![is_spare $inst]}]
}
