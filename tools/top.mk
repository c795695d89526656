# Command lines for the top level's layout stages
TOP_LAYOUT_TOOL ?= laypnr -no_splash -threads $(TOP_THREADS) -exit
TOP_PICTURE_TOOL ?= openroad -no_splash -exit
# OpenROAD's timer for the port ECO's slew facts: sign-off reads slew with it
TOP_SLEW_TOOL ?= openroad -no_splash -exit
