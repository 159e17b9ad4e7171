# functional periods of the 1.2 GHz grade, ps
set core_period 833
set fabric_period 2500
