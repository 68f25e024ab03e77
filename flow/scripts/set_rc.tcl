# ROUTING LAYERS
# Fitted in run rc-01 on the routed wires of flow-21 against their extraction with the
# sign-off's rules. M1 carries no routed wire there and keeps the platform's values.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.06817E-02 -capacitance 1.82180E-01
set_layer_rc -layer M3 -resistance 3.21857E-02 -capacitance 1.67218E-01
set_layer_rc -layer M4 -resistance 1.82953E-02 -capacitance 2.03221E-01
set_layer_rc -layer M5 -resistance 1.90343E-02 -capacitance 1.62673E-01
set_layer_rc -layer M6 -resistance 1.19467E-02 -capacitance 1.82241E-01
set_layer_rc -layer M7 -resistance 1.25133E-02 -capacitance 1.70834E-01

# PLACEMENT ESTIMATE
# Signal nets keep the platform's single value. Fitted on routed length in rc-01 (34.6 ohm/um,
# 0.182 fF/um), it read setup at SS 24 ps below the extraction on the same database, against
# 7 ps with the platform's, and hold at FF no closer. Clock nets are estimated on M5, where
# the trunk from the southwest corner runs, since the platform's 51 ohm/um and the fitted
# single clock value (34 ohm/um) both put the clock arrivals well behind the extraction.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5

# VIAS
# The platform's cut resistances, which are also the ones that the sign-off extracts with.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
