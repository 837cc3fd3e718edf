# Content stamps of the flow stages, rewritten only when an input changes

set stamp_dir [file normalize [lindex $argv 0]]
set build_dir [file dirname $stamp_dir]
set build_root [file dirname $build_dir]
set settings_file [lindex $argv 1]
set only ""
if {[lindex $argv 2] eq "-only"} {
    set only [lindex $argv 3]
}

proc fail {message} {
    puts stderr "stamp: $message"
    exit 1
}

# Stages in flow order, each with its output and input files
set stages {}
foreach spec $::env(STAMP_SPECS) {
    set stage [lindex $spec 0]
    lappend stages $stage
    set outputs($stage) [lindex $spec 1]
    set inputs($stage) [lrange $spec 2 end]
}
if {$only ne "" && $only ni $stages} {
    fail "no stage $only"
}

# First stage that reads each settings section
# A label missing here stops the stamps, so that a new section is given
# its stage before anything is built from it.
set section_stage {
    kit 1_synth
    {Vt flavours} 1_synth
    {SRAM macros} 1_synth
    corners 1_synth
    scan 1_synth
    clock 1_synth
    synthesis 1_synth
    floorplan 2_floorplan
    layers 2_floorplan
    placement 3_1_global
    {spare cells} 3_1_global
    ECO 5_4_eco
    {clock ECO} 5_5_clock
    {Kit and design loading for the OpenROAD stages} 1_synth_odb
}
dict for {label stage} $section_stage {
    if {$stage ni $stages} {
        fail "settings section '$label' names stage $stage, which is not in the flow"
    }
}

# Settings by section
# A section starts at a comment block whose first line is its label. The
# first line of any other block is a note if it reads as a sentence, and an
# unknown label if it is a few bare words. Lines before the first label are
# shared by every stage. Each command must be one whose names can be read
# off, so that none goes unchecked.
set section shared
set section_text [dict create shared ""]
set section_order [list shared]
set names {}
set comment_block 0
set command ""
set handle [open $settings_file]
set lines [split [read $handle] \n]
close $handle
set number 0
foreach line $lines {
    incr number
    if {$command ne ""} {
        append command \n $line
    } else {
        set trimmed [string trim $line]
        if {$trimmed eq ""} {
            set comment_block 0
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            if {!$comment_block} {
                set text [string trim [string trimleft $trimmed #]]
                if {[dict exists $section_stage $text]} {
                    set section $text
                    if {$section ni $section_order} {
                        dict set section_text $section ""
                        lappend section_order $section
                    }
                } elseif {[regexp -all {\S+} $text] <= 6 && ![regexp {[.,:;]} $text]} {
                    fail "$settings_file line $number: section '$text' has no stage in flow/stamp.tcl"
                }
            }
            set comment_block 1
            continue
        }
        set comment_block 0
        set command $line
        set first $number
    }
    if {![info complete $command]} {
        continue
    }

    set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    switch -- $word {
        set - lappend {
            regexp {^\s*\S+\s+(?:::)?(\w+)} $command -> name
            set defined [list $name]
        }
        array {
            if {![regexp {^\s*array\s+set\s+(?:::)?(\w+)} $command -> name]} {
                fail "$settings_file line $first: cannot attribute '[string range $command 0 40]'"
            }
            set defined [list $name]
        }
        proc {
            regexp {^\s*proc\s+(?:::)?(\w+)} $command -> name
            set defined [list $name]
            set proc_body($name) $command
        }
        foreach {
            set defined {}
            foreach {- name} [regexp -all -inline {(?:set|lappend)\s+(?:::)?(\w+)} [lindex $command end]] {
                lappend defined $name
            }
        }
        default {
            fail "$settings_file line $first: cannot attribute '$word' command to a stage"
        }
    }
    foreach name $defined {
        lappend names [list $name $section $first [expr {$word eq "proc"}]]
    }
    dict append section_text $section [string trim $command] \n
    set command ""
}
if {$command ne ""} {
    fail "$settings_file line $first: command never ends"
}

proc stage_index {section} {
    if {$section eq "shared"} {
        return 0
    }
    return [lsearch -exact $::stages [dict get $::section_stage $section]]
}

# Attribution check
# No stage before a setting's own may read it, directly or through a
# settings proc that it calls.
proc reads {text name is_proc} {
    if {$is_proc} {
        return [regexp "\\m$name\\M" $text]
    }
    return [regexp "(\\$\[\u007b\]?|::)$name\\M" $text]
}

foreach stage $stages {
    set text ""
    foreach input $inputs($stage) {
        if {[file extension $input] in {.tcl .sdc} && [file exists $input]} {
            set handle [open $input]
            append text [read $handle]
            close $handle
        }
    }
    set called {}
    set grown 1
    while {$grown} {
        set grown 0
        foreach name [array names proc_body] {
            if {$name ni $called && [reads $text $name 1]} {
                lappend called $name
                append text $proc_body($name)
                set grown 1
            }
        }
    }
    set stage_text($stage) $text
}

foreach entry $names {
    lassign $entry name section line is_proc
    set own [stage_index $section]
    foreach stage [lrange $stages 0 [expr {$own - 1}]] {
        if {[reads $stage_text($stage) $name $is_proc]} {
            fail "$settings_file line $line: $name is under '$section', first read by\
                [lindex $stages $own], but $stage reads it"
        }
    }
}

# File hashes
# A hash is kept while the file's size, change time and inode stay the
# same, so the large checkpoints are read again only after they change.
set cache_file $stamp_dir/hashes
set cache [dict create]
if {[file exists $cache_file]} {
    set handle [open $cache_file]
    set cache [read $handle]
    close $handle
}

# Files in the build folder, or beside it for an ECO, may be missing
# until the flow makes them.
set files {}
foreach stage $stages {
    foreach input $inputs($stage) {
        set path [file normalize $input]
        if {[file exists $path]} {
            lappend files $path
        } elseif {[string first $build_root/ $path] != 0} {
            fail "stage $stage: input $input is missing"
        }
    }
}
set files [lsort -unique $files]

set keys [dict create]
set stale {}
if {[llength $files]} {
    foreach line [split [string trim [exec stat -L -c {%s %.9Z %i %.9Y %n} {*}$files]] \n] {
        regexp {^(\S+ \S+ \S+) (\S+) (.*)$} $line -> key modified path
        dict set keys $path $key
        set modified_time($path) $modified
        if {![dict exists $cache $path] || [lindex [dict get $cache $path] 0] ne $key} {
            lappend stale $path
        }
    }
}
if {[llength $stale]} {
    foreach line [split [string trim [exec sha256sum {*}$stale]] \n] {
        regexp {^(\S+)\s+\*?(.*)$} $line -> hash path
        dict set cache $path [list [dict get $keys $path] $hash]
    }
}
dict for {path entry} $cache {
    if {![dict exists $keys $path]} {
        dict unset cache $path
    }
}

foreach section $section_order {
    set section_hash($section) [lindex [exec sha256sum << [dict get $section_text $section]] 0]
}

# Stamps
# Each holds the hash of every input file of its stage and of every
# settings section that this stage or an earlier one reads first, so a
# changed setting reruns its own stage and the ones after it.
file mkdir $stamp_dir
foreach stage $stages {
    if {$only ne "" && $stage ne $only} {
        continue
    }
    set own [lsearch -exact $stages $stage]
    set content ""
    foreach input $inputs($stage) {
        set path [file normalize $input]
        set hash missing
        if {[dict exists $cache $path]} {
            set hash [lindex [dict get $cache $path] 1]
        }
        # Checkpoints are named within the build folder, so that a folder
        # restored elsewhere keeps its stamps.
        if {[string first $build_dir/ $path] == 0} {
            set input "build: [string range $path [string length $build_dir/] end]"
        } elseif {[string first $build_root/ $path] == 0} {
            set input "build root: [string range $path [string length $build_root/] end]"
        }
        append content "$hash $input\n"
    }
    foreach section $section_order {
        if {[stage_index $section] <= $own} {
            append content "$section_hash($section) settings: $section\n"
        }
    }

    set stamp $stamp_dir/$stage
    set old ""
    if {[file exists $stamp]} {
        set handle [open $stamp]
        set old [read $handle]
        close $handle
    }
    set built ""
    if {[file exists $stamp.built]} {
        set handle [open $stamp.built]
        set built [read $handle]
        close $handle
    }
    set oldest_output ""
    foreach output $outputs($stage) {
        if {![file exists $output]} {
            set oldest_output ""
            break
        }
        set output_time [exec stat -L -c %.9Y $output]
        if {$oldest_output eq "" || $output_time < $oldest_output} {
            set oldest_output $output_time
        }
    }

    # Outputs no older than their stamp were made from its content, which
    # is kept as the stamp's built record.
    if {$old ne "" && $oldest_output ne "" && [exec stat -c %.9Y $stamp] <= $oldest_output && $built ne $old} {
        set built $old
        set handle [open $stamp.built.new w]
        puts -nonewline $handle $built
        close $handle
        file rename -force $stamp.built.new $stamp.built
    }

    if {$content ne $old} {
        set changed new
        if {$old ne ""} {
            set changed {}
            set old_lines [split [string trimright $old \n] \n]
            set new_lines [split [string trimright $content \n] \n]
            foreach line [concat $new_lines $old_lines] {
                set name [join [lrange [split $line] 1 end]]
                if {($line ni $old_lines || $line ni $new_lines) && $name ni $changed} {
                    lappend changed $name
                }
            }
        }
        set handle [open $stamp.new w]
        puts -nonewline $handle $content
        close $handle
        file rename -force $stamp.new $stamp
        puts stderr "stamp $stage: [join $changed {, }]"
    }

    # Stamp dates
    # A stamp back at the content its outputs were built from takes their
    # date, so that an edit undone reruns nothing. A checkpoint rebuilt to
    # the same content leaves the stamp after it older than the checkpoint,
    # and make -n would then show the stages after it as due, so such a
    # stamp takes the checkpoint's date where its outputs are newer still.
    if {$oldest_output eq ""} {
        continue
    }
    set stamp_time [exec stat -c %.9Y $stamp]
    set newest_input 0
    foreach input $inputs($stage) {
        set path [file normalize $input]
        if {[string first $build_root/ $path] == 0 && [info exists modified_time($path)]} {
            set newest_input [expr {max($newest_input, $modified_time($path))}]
        }
    }
    if {$old eq ""} {
        # A first stamp beside outputs that are newer than every input,
        # the settings too, takes their date, so that a build folder from
        # before the stamps is not run again.
        set newest_source [file mtime $settings_file]
        foreach input $inputs($stage) {
            set path [file normalize $input]
            if {[info exists modified_time($path)]} {
                set newest_source [expr {max($newest_source, $modified_time($path))}]
            }
        }
        if {$newest_source <= $oldest_output} {
            exec touch -m -d @$oldest_output $stamp
            set stamp_time $oldest_output
        }
    }
    if {$content eq $built && $stamp_time > $oldest_output} {
        exec touch -m -d @$oldest_output $stamp
        set stamp_time $oldest_output
    }
    if {$content eq $old && $newest_input > $stamp_time && $newest_input <= $oldest_output} {
        exec touch -m -d @$newest_input $stamp
    }
}

set handle [open $cache_file.[pid] w]
puts $handle $cache
close $handle
file rename -force $cache_file.[pid] $cache_file
