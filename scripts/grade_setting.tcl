lassign $argv settings name
source $settings
if {![info exists $name]} {
  puts stderr "$settings does not set $name"
  exit 1
}
puts [set $name]
