# ------------------------------------------------------------------------------
# synth_canonicalize.tcl
# Private names numbered per module before synthesis
# ------------------------------------------------------------------------------

# ABC's mapping follows the order of the private ($) names, which the global
# counter of the front end shifts with every edit anywhere in the RTL. Numbered
# per module, identical lanes map alike and an edit in one unit leaves the
# mapping of the others alone. Public names are kept.
yosys rename -enumerate
