# eap_partition constraints, capture mode: the functional file with this mode's pins
set sdc_mode capture
source constraints/eap_partition.func.sdc
