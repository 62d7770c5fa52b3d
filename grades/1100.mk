# the specification's core clock, 1.1 GHz (909 ps)
NAME := $(TOP)
DESIGN_JSON := design.json
CONSTRAINTS := constraints
BUILD := build
LAYOUT_REVISION := 2.3
# synthesis clock gating setup margin, ps: the gate's own lead in layout
CLOCK_GATING_SETUP := 60
# own-check bar: hold class cells, the aim that the release 2.0 record set (run 042)
HOLD_CELLS_MAX := 1800
GRADE_LABEL := 1.1 GHz
