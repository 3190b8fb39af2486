lassign $argv source_file target_file port

set handle [open $source_file]
set text [read $handle]
close $handle

# header port list
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    error "strip_port: no module header in $source_file"
}
set ports [lmap name [split [string range $text {*}$list_range] ","] { string trim $name }]
set index [lsearch -exact $ports $port]
if {$index < 0} {
    error "strip_port: $source_file has no port $port"
}
set ports [lreplace $ports $index $index]
set text [string replace $text {*}$list_range "\n    [join $ports ",\n    "]"]

# declaration, which becomes a wire
if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
    error "strip_port: no output declaration of $port in $source_file"
}

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
