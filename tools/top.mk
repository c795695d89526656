# Command lines for the top level's layout stages
TOP_LAYOUT_TOOL ?= laypnr -no_splash -threads $(TOP_THREADS) -exit
TOP_PICTURE_TOOL ?= openroad -no_splash -exit
