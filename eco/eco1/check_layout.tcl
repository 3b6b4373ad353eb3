# Placement check of the final database
read_db $::env(RESULTS_DIR)/6_final.odb
check_placement -verbose
utl::info FLW 620 "check_placement: no violations"
