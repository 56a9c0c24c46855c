set core_width   214.92
set core_height  132.84
set macro_halo   1.0
set routing_layers M1-M7
set clock_layers   M4-M7
