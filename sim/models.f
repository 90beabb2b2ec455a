sim/fakeram_256x64.sv
sim/fakeram7_256x32.sv
sim/ICGx1_ASAP7_75t_R.sv
