# written by scripts/fit_layer_rc.py from run route12 (routed DEF, sign-off's SPEF); do not edit

# slow, 123300 nets; Metal1 holds only pin access and takes Metal2's values
set_layer_rc -corner slow -layer Metal1 -resistance 4.4061e-04 -capacitance 1.5996e-04
set_layer_rc -corner slow -layer Metal2 -resistance 4.4061e-04 -capacitance 1.5996e-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.4114e-04 -capacitance 1.8047e-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.3379e-04 -capacitance 1.6450e-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.3986e-04 -capacitance 2.1328e-04
set_layer_rc -corner slow -via Via1 -resistance 2.0086e-02
set_layer_rc -corner slow -via Via2 -resistance 2.0056e-02
set_layer_rc -corner slow -via Via3 -resistance 2.0089e-02
set_layer_rc -corner slow -via Via4 -resistance 2.0096e-02
set_wire_rc -corner slow -signal -resistance 4.3885e-04 -capacitance 1.8778e-04
set_wire_rc -corner slow -clock -resistance 4.3885e-04 -capacitance 1.7572e-04

# fast, 123300 nets; Metal1 holds only pin access and takes Metal2's values
set_layer_rc -corner fast -layer Metal1 -resistance 4.4061e-04 -capacitance 1.2568e-04
set_layer_rc -corner fast -layer Metal2 -resistance 4.4061e-04 -capacitance 1.2568e-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.4114e-04 -capacitance 1.4180e-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.3379e-04 -capacitance 1.2925e-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.3986e-04 -capacitance 1.6757e-04
set_layer_rc -corner fast -via Via1 -resistance 2.0086e-02
set_layer_rc -corner fast -via Via2 -resistance 2.0056e-02
set_layer_rc -corner fast -via Via3 -resistance 2.0089e-02
set_layer_rc -corner fast -via Via4 -resistance 2.0096e-02
set_wire_rc -corner fast -signal -resistance 4.3885e-04 -capacitance 1.4754e-04
set_wire_rc -corner fast -clock -resistance 4.3885e-04 -capacitance 1.3807e-04
