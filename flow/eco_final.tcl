# Metal-only ECO, third step: the spliced DEF read into a fresh database

source $::env(FLOW_DIR)/setup.tcl
read_def $::env(SPLICED_DEF)
save_stage 9_splice
