# Settings of the 1.6 GHz grade (nebo_vwr_1600), by stage. The stage scripts
# are those of the 1.5 GHz build; each reads its settings from the
# environment and keeps its 1.5 GHz value where none is given here. A
# stage's settings enter its input sum, so changing one reruns that stage
# and the stages after it.

# every stage: the clk_line period of functional mode, in ps, which the
# constraints read (clk_half and clk_quarter follow from it)
export LINE_PERIOD_PS := 625
GRADE_PERIOD := LINE_PERIOD_PS=$(LINE_PERIOD_PS)

# synthesis
STAGE_SETTINGS_synth := $(GRADE_PERIOD)

# floorplan and power grid: the 1.5 GHz outline, regions, macro places and
# grid, and every signal pin where release 1.2 has it (the table is written
# from release 1.2's final DEF by grade/pin_table.py, and its content enters
# the floorplan's input sum)
export PIN_TABLE := grade/pins.txt
STAGE_SETTINGS_floorplan := $(GRADE_PERIOD) PIN_TABLE=$(PIN_TABLE)
STAGE_SETTINGS_pdn := $(GRADE_PERIOD)

# placement
STAGE_SETTINGS_place := $(GRADE_PERIOD)

# clock tree and its repair: the tree built for 30 ps of skew, so that
# clk_half to clk_line pairs keep to 30 ps of arrival spread, and the transmit
# registers of a leaf moved behind their own buffer when their mean lies more
# than 2 ps from the mean clk_line arrival (10 ps is their limit after
# routing). At 4 ps the repaired function's layout put port 2's registers
# 10.6 ps late at FF, since leaf groups that the estimate placed within 4 ps
# routed 6 to 9 ps late.
export CTS_MAX_SKEW := 30
export CTS_TRANSMIT_TOLERANCE := 2
STAGE_SETTINGS_cts := $(GRADE_PERIOD) CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_TRANSMIT_TOLERANCE=$(CTS_TRANSMIT_TOLERANCE)

# global and detailed routing, with repair on the global routes
STAGE_SETTINGS_route := $(GRADE_PERIOD)

# repair on the routed database, with the drivers of transmit register
# groups more than 2 ps from the mean clk_line arrival sized on the routed
# wires, and the final stage
export ECO_TRANSMIT_TOLERANCE := 2
STAGE_SETTINGS_eco := $(GRADE_PERIOD) ECO_TRANSMIT_TOLERANCE=$(ECO_TRANSMIT_TOLERANCE)
STAGE_SETTINGS_final := $(GRADE_PERIOD)
