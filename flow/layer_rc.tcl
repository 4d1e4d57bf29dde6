# M8 and M9 resistance per square, from the extraction rules. The platform
# leaves them at zero, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
