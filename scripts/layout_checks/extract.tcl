# Parasitics of the routed layout

set_thread_count 2
if {[catch {
  read_lef $::env(CHECK_TECH_LEF)
  foreach file $::env(CHECK_LEFS) { read_lef $file }
  read_def $::env(CHECK_DEF)

  # Extract with the kit's rules
  # The rules give the wire resistance too: the technology LEF has none, and -lef_res left most wires at zero ohms.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  write_spef $::env(CHECK_SPEF)
} error]} {
  puts "extract: FAIL cannot run: $error"
  exit 2
}
puts "extract: wrote $::env(CHECK_SPEF)"
