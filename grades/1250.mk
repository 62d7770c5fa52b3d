# the faster speed grade, 1.25 GHz (800 ps)
NAME := $(TOP)_1250
DESIGN_JSON := designs/$(TOP)_1250.json
CONSTRAINTS := constraints/1250
BUILD := build_1250
LAYOUT_REVISION := 2.0.1-1250
# synthesis clock gating setup margin, ps: an enable's whole loss from the ideal-clock placement to
# the clock tree stage (design review DR-35)
CLOCK_GATING_SETUP := 110
# own-check bar: hold class cells, the grade's first routed count (1,849, run 049) rounded up to the
# next hundred
HOLD_CELLS_MAX := 1900
GRADE_LABEL := 1.25 GHz
# the released base of the metal-only ECO: the final DEF of layout revision 2.0.1-1250 (run 050)
BASE_DEF_SHA256 := 70c5dffdcb73563edacfdc69007fd5c45c9c7513b9086b98ed77cedf28671931
ECO_LAYOUT_REVISION := 2.1-1250
ECO_DESIGN_JSON := eco/design_1250.json
# um, the close-up of the ECO picture around its changed nets
ECO_PICTURE_WINDOW := 40,5,120,75
# further DRC draws of the ECO sign-off that hold the windows with changes (run 062)
ECO_DRC_SEEDS := 2 3 6
