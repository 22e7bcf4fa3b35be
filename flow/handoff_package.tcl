# copies of the views under their hand-off names, and a manifest with each file's size and sha256;
# the folder is filled beside the old one and then takes its place, so no stale file stays
set out $::env(HANDOFF_OUT)
set files $::env(HANDOFF_FILES)
set fresh $out.new
file delete -force $fresh
file mkdir $fresh

foreach {source name} $files {
  file mkdir [file dirname $fresh/$name]
  file copy -force $source $fresh/$name
}

set manifest [open $fresh/MANIFEST.txt w]
puts $manifest "# $::env(HANDOFF_SOURCES)"
puts $manifest [format "%-34s %12s  %s" file bytes sha256]
foreach {source name} $files {
  set digest [lindex [exec sha256sum $fresh/$name] 0]
  puts $manifest [format "%-34s %12d  %s" $name [file size $fresh/$name] $digest]
}
close $manifest

file delete -force $out
file rename $fresh $out
