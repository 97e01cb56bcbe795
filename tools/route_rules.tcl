# laypnr's own command for flow/eco.tcl: spacing rules that the technology
# LEF lacks (flow/rules/short_edges.lef), for the router and its checker;
# the database keeps them for the stages after
read_rule_lef $::env(FLOW_DIR)/rules/short_edges.lef
