package require json

# The copy's design.json names its files from the project's root.
set channel [open [lindex $argv 0]/design.json]
set files [dict get [json::json2dict [read $channel]] files]
close $channel
foreach file $files {
  if {![file exists $file]} {
    error "design file $file is missing"
  }
}
puts [join $files]
