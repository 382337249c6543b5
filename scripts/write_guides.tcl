# Writes the routing guides of a global-route database (GUIDES_DB) to
# GUIDES_OUT, for scripts/congestion_map.py.
foreach name {GUIDES_DB GUIDES_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(GUIDES_DB)]} {
  puts "FAIL no database $::env(GUIDES_DB)"
  exit 1
}
read_db $::env(GUIDES_DB)
write_guides $::env(GUIDES_OUT)
