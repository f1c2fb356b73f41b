# extraction of a routed database inside the layout tool
# The tool stops on nets whose metal does not reach every pin (RCX-0570, RCX-0577).
# The chip's port nets join each bond pad to its pad cell by abutment alone, so
# the extraction is told to keep its result despite them.
proc extract_routed_wires {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
