# bittern_eap constraints, capture mode: the functional file with this mode's pins
set sdc_mode capture
source constraints/bittern_eap.func.sdc
