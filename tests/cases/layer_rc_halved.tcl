# Signal-layer capacitance at half the kit value
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 9.2271E-02
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 7.6978E-02
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 9.4717E-02
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 8.5797E-02
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 8.8073E-02
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 7.3515E-02
