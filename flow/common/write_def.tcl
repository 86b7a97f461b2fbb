# DEF of a stage, for the layout picture
read_db $::env(STAGE_INPUT)
write_def $::env(STAGE_OUTPUT)
