# layout of one stage as DEF, for the open tools
read_db $::env(RESULTS_DIR)/$::env(BACKEND_STAGE).odb
write_def $::env(BACKEND_DEF_OUT)
