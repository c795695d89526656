# bittern_eap constraints, bist mode: the functional file with this mode's pins
set sdc_mode bist
source constraints/bittern_eap.func.sdc
