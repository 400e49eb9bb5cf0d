set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1E-10
set_layer_rc -layer M2 -resistance 4.6E-02 -capacitance 1.8E-01
set_layer_rc -layer M4 -resistance 2.0E-02 -capacitance 1.9E-01
set_layer_rc -layer M5 -resistance 1.9E-02 -capacitance 1.7E-01
