# INPUT FILES

proc input_file {variable {default ""}} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set file [file normalize $::env($variable)]
    } elseif {$default ne ""} {
        set file $default
    } else {
        fail "$variable must be set"
    }
    if {![file isfile $file]} { fail "$variable names $file, which does not exist" }
    return $file
}

proc read_names {path} {
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne ""} { dict set names $line 1 }
    }
    close $channel
    if {![dict size $names]} { fail "$path lists no name" }
    return $names
}
