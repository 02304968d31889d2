# Wire RC for global-route parasitics, in place of the platform's setRC values.
# Fitted by scripts/fit_layer_rc.py to this block's routed DEF and its extracted
# SPEF (run signoff-1), on 41,767 signal nets of 1 um or more. setRC's values
# come from other designs and read M4, M6 and M7 9 to 29% low in capacitance and
# M2 30% high in resistance against that extraction. Cut resistances stay as
# setRC sets them, which are the ones the sign-off extraction uses.
set_layer_rc -layer M2 -resistance 3.230E-02 -capacitance 1.647E-01
set_layer_rc -layer M3 -resistance 3.292E-02 -capacitance 1.551E-01
set_layer_rc -layer M4 -resistance 1.824E-02 -capacitance 2.065E-01
set_layer_rc -layer M5 -resistance 1.926E-02 -capacitance 1.694E-01
set_layer_rc -layer M6 -resistance 1.215E-02 -capacitance 1.971E-01
set_layer_rc -layer M7 -resistance 1.376E-02 -capacitance 1.894E-01
