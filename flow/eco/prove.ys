read_verilog cone.v
miter -equiv -flatten -make_outputs patched changed miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-inputs -show-outputs miter
