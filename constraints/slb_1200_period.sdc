# SPEED GRADE 1.2 GHZ
set core_period 833
set ts_period 6400
