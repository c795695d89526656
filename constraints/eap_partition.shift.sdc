# eap_partition constraints, shift mode: the functional file with this mode's pins
set sdc_mode shift
source constraints/eap_partition.func.sdc
