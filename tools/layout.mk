# PLACE AND ROUTE
# The layout flow runs the flow scripts on laypnr, which takes OpenROAD's
# commands and variables.
OPENROAD_EXE ?= /usr/local/bin/laypnr
