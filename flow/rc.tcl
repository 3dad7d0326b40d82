# wire parasitics for estimates
# Fitted to the extraction of run f3's routed design (100,431 signal nets, 618
# clock nets). Capacitance is fitted against the global-route lengths of each
# layer, resistance against the routed wires. The kit's own table reads M7 26%
# and M5 10% light, and M2 resistance half again too high. The vias are the
# kit's, which the extraction uses exactly.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.0297 -capacitance 0.179
set_layer_rc -layer M3 -resistance 0.0313 -capacitance 0.162
set_layer_rc -layer M4 -resistance 0.0180 -capacitance 0.195
set_layer_rc -layer M5 -resistance 0.0190 -capacitance 0.192
set_layer_rc -layer M6 -resistance 0.0119 -capacitance 0.151
set_layer_rc -layer M7 -resistance 0.0125 -capacitance 0.198

# averages for estimates from placement, weighted by routed length
set_wire_rc -signal -resistance 0.0253 -capacitance 0.176
set_wire_rc -clock -resistance 0.0271 -capacitance 0.163

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
