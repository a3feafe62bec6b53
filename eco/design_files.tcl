package require json

set root [lindex $argv 0]
set channel [open $root/design.json]
set files [dict get [json::json2dict [read $channel]] files]
close $channel
puts [join [lmap file $files { string cat $root/ $file }]]
