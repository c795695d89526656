# eap_partition constraints, bist mode: the functional file with this mode's pins
set sdc_mode bist
source constraints/eap_partition.func.sdc
