# Extraction of the final database in a session of its own: typical, slow (max RC) and fast (min RC)
source flow/eco_setup.tcl
read_db $::env(VIEWS_DB)
::eco_extract $::env(VIEWS_OUT) disparity_estimator
