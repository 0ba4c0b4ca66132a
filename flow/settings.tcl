# SPEED GRADE SETTINGS
# Release 1.1 is laid out with the values written in each stage. A speed grade names its own file
# in GRADE_SETTINGS, which sets grade(NAME) for each value that differs, and the stages ask for
# them by name. Without that file every stage keeps release 1.1's values.
proc setting {name default} {
    global grade
    if {[info exists grade($name)]} {
        return $grade($name)
    }
    return $default
}

if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}

# Cells that the grade keeps out of its repairs, beyond the block's own list.
if {[llength [setting dont_use {}]]} {
    set_dont_use [setting dont_use {}]
}
