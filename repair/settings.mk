# Settings of the 1.5 GHz database (nebo_vwr_1500), by stage. Every stage
# keeps its 1.5 GHz value, and only the pins are given: each signal pin goes
# where release 1.2 has it (the table is written from release 1.2's final
# DEF by grade/pin_table.py, and its content enters the floorplan's input
# sum), so that the database stays pin-compatible with release 1.2 and the
# 1.6 GHz grade.
export PIN_TABLE := grade/pins.txt
STAGE_SETTINGS_floorplan := PIN_TABLE=$(PIN_TABLE)
