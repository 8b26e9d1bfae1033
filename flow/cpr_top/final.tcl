# cpr_top final report

# Give M8 and M9 the extraction rules' resistance, because the platform has
# none for them and the drop analysis stops without it (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
