# the faster speed grade, 1.25 GHz (800 ps)
NAME := $(TOP)_1250
DESIGN_JSON := designs/$(TOP)_1250.json
CONSTRAINTS := constraints/1250
BUILD := build_1250
LAYOUT_REVISION := 2.3-1250
# synthesis clock gating setup margin, ps: an enable's whole loss from the ideal-clock placement to
# the clock tree stage (design review DR-35)
CLOCK_GATING_SETUP := 110
# own-check bar: hold class cells, the grade's first routed count (1,849, run 049) rounded up to the
# next hundred
HOLD_CELLS_MAX := 1900
GRADE_LABEL := 1.25 GHz
