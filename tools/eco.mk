# metal-only change
# the router checks the spliced layout by its own rules, and its wiring check lists joints
# where a new branch meets the old wire of its net
ROUTER_CHECK := tools/eco_check.tcl
