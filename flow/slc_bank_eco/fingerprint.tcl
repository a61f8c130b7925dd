# Fingerprint of a routed bank database: the hash of its DEF (cells and their places,
# pins, nets and every wire) without the lines that name the writer, the date or the
# folder, so that the same design rebuilt in another folder or on another machine gives
# the same fingerprint while its database file's bytes differ.

set source $::env(FINGERPRINT_DB)
set out $::env(FINGERPRINT_OUT)
read_db $source
set def $out.def
write_def $def
set in [open $def r]
set kept 0
set text ""
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*#} $line] } {
    continue
  }
  append text $line "\n"
  incr kept
}
close $in
file delete $def
if { $kept < 1000 } {
  error "fingerprint: $source gave only $kept DEF lines"
}
set channel [open $out.txt w]
puts -nonewline $channel $text
close $channel
puts "fingerprint: $kept DEF lines of $source in $out.txt"
