# Extraction for the ECO stage (flow/eco.tcl), in a process of its own: reads the database
# ECO_EXTRACT_ODB and writes the SPEF ECO_EXTRACT_SPEF, with the platform's extraction rules.
read_db $::env(ECO_EXTRACT_ODB)
# The platform gives its via resistances only to the timer's estimates (setRC.tcl); OpenRCX
# reads them from the technology, where they are zero. The same values go there, in ohms.
set tech [ord::get_db_tech]
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
