# Top final report hook

# Give M8 and M9 the resistance of the extraction rules, since the platform has none and the grid analysis stops without it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
