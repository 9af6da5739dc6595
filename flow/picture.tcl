# Layout picture of the final database. Runs in build/flow.
set work $::env(WORK_HOME)
read_db $work/6_final.odb
save_image -resolution 3.0 $work/6_final.png
