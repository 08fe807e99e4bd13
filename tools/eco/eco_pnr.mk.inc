# release 2.3's rules from tools/pnr.mk.inc, which run at commit 91db957 and are not included since release 2.4

# the router's own options of a metal-only change, read by the change's layout stage alone
ECO_TOOL_OPTIONS := tools/eco_options.tcl
