# the specification's core clock, 1.1 GHz (909 ps)
NAME := $(TOP)
DESIGN_JSON := design.json
CONSTRAINTS := constraints
BUILD := build
LAYOUT_REVISION := 2.0.1
# synthesis clock gating setup margin, ps: the gate's own lead in layout
CLOCK_GATING_SETUP := 60
# own-check bar: hold class cells, the aim that the release 2.0 record set (run 042)
HOLD_CELLS_MAX := 1800
GRADE_LABEL := 1.1 GHz
# the released base of the metal-only ECO: the final DEF of layout revision 2.0.1 (run 044)
BASE_DEF_SHA256 := 06ade8f22919946779f8d64462dccb48e1ad81951b8b0d9b1db3660528111458
ECO_LAYOUT_REVISION := 2.1
ECO_DESIGN_JSON := eco/design.json
# um, the close-up of the ECO picture around its changed nets
ECO_PICTURE_WINDOW := 60,20,140,90
# further DRC draws of the ECO sign-off that hold the windows with changes (run 062)
ECO_DRC_SEEDS := 2
