# clock wires are estimated on M5 rather than the platform's resistive default
set_wire_rc -clock -layer M5
