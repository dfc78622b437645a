# M8 AND M9 RESISTANCE
# The values serve only the flow's own drop report, which stops without them. Capacitance is taken
# as M7's, since only supply straps run on these layers. Sign-off uses the kit's own resistances.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-01
