# -------------------------------------------------------------------
# check_util.tcl  Failure and input helpers of the project's checks
# -------------------------------------------------------------------

# The sourcing script names its check in ::check first.
proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc readable {path} {
    if {$path eq "" || ![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        fail "missing input '$path'"
    }
    return $path
}
