# Spare gates within reach of the input cones of the LAST flag registers
source [file join [file dirname [info script]] .. flow settings.tcl]

# A spare beyond the reach is flagged. One beyond the limit, or a kind
# with no free spare left, fails the check: the timed trial of release 2.0
# wired spares up to 25.1 um from their drivers and kept 316 ps of setup
# slack at SS on the new paths, so twice the reach is still a wire that a
# change in metal can take.
set reach_limit_um 15.0
set fail_limit_um 30.0
set odb_file [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : "$build_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$root_dir/build/spare/spare_reach.txt"}]

# Flag registers, by their RTL names
set flag_registers {
    u_raster_pipe.read_last
    u_raster_pipe.u_track.g_stage[0].stage_last
    u_raster_pipe.u_track.g_stage[1].stage_last
    u_raster_pipe.u_track.g_stage[2].stage_last
    u_raster_pipe.level_last
    u_raster_pipe.u_step.tile_last
    u_raster_pipe.sample_last
    u_raster_pipe.record[63]
}

# Spare gates that rebuild each cell family
# The family is the master's name up to its drive. Each entry lists the
# gates of the spare mix that give the family's function once wired
# together. This is an estimate of count and kind only. Wide gates become
# trees of two-input gates, a complex gate becomes the AOI21, OAI21 or AO22
# of the mix with NAND2, NOR2 and INV around it, an input that is needed
# inverted costs an INV, and a full adder is two XOR2 and a majority of
# NAND2, OAI21 and NAND2. Drive, delay and load are ignored: every cell is
# rebuilt at the spares' x1 or x2 drive, and a hold delay cell counts as
# one buffer although a spare buffer gives less delay.
array set rebuild {
    INV     {INV}
    BUF     {BUF}
    HB1     {BUF}
    HB2     {BUF}
    HB3     {BUF}
    HB4     {BUF}
    NAND2   {NAND2}
    NOR2    {NOR2}
    AND2    {NAND2 INV}
    OR2     {NOR2 INV}
    NAND3   {NAND2 INV NAND2}
    NOR3    {NOR2 INV NOR2}
    AND3    {NAND2 INV NOR2}
    OR3     {NOR2 INV NAND2}
    AND4    {NAND2 NAND2 NOR2}
    OR4     {NOR2 NOR2 NAND2}
    NAND4   {NAND2 NAND2 NOR2 INV}
    NOR4    {NOR2 NOR2 NAND2 INV}
    AND5    {NAND2 NAND2 INV NAND2 NOR2}
    OR5     {NOR2 NOR2 INV NOR2 NAND2}
    NAND5   {NAND2 NAND2 INV NAND2 NOR2 INV}
    NOR5    {NOR2 NOR2 INV NOR2 NAND2 INV}
    XOR2    {XOR2}
    XNOR2   {XOR2 INV}
    AOI21   {AOI21}
    AO21    {AOI21 INV}
    OAI21   {OAI21}
    OA21    {OAI21 INV}
    AO22    {AO22}
    AOI22   {AO22 INV}
    OA22    {NOR2 NOR2 NOR2}
    OAI22   {NOR2 NOR2 NOR2 INV}
    AO211   {AOI21 INV NAND2}
    AOI211  {AOI21 INV NOR2}
    OA211   {OAI21 INV NOR2}
    OAI211  {OAI21 INV NAND2}
    AO221   {AO22 NOR2 INV}
    AOI221  {AO22 NOR2}
    OA221   {NOR2 NOR2 NOR2 NAND2 INV}
    OAI221  {NOR2 NOR2 NOR2 NAND2}
    AO222   {AO22 AOI21 INV}
    AOI222  {AO22 AOI21}
    OA222   {NOR2 NOR2 NOR2 OAI21 INV}
    OAI222  {NOR2 NOR2 NOR2 OAI21}
    AO31    {NAND2 INV AOI21 INV}
    AOI31   {NAND2 INV AOI21}
    AO32    {NAND2 INV AO22}
    AOI32   {NAND2 INV AO22 INV}
    AO33    {NAND2 INV NAND2 INV AO22}
    AOI33   {NAND2 INV NAND2 INV AO22 INV}
    OA31    {NOR2 INV OAI21 INV}
    OAI31   {NOR2 INV OAI21}
    OA32    {NOR2 INV NOR2 NOR2 NOR2}
    OAI32   {NOR2 INV NOR2 NOR2 NOR2 INV}
    OA33    {NOR2 INV NOR2 NOR2 INV NOR2 NOR2}
    OAI33   {NOR2 INV NAND2 NOR2 INV NAND2 NAND2}
    MAJ     {NAND2 OAI21 NAND2}
    MAJI    {NAND2 OAI21 NAND2 INV}
    FA      {XOR2 XOR2 INV NAND2 OAI21 NAND2 INV}
    HA      {NAND2 XOR2 INV}
    A2O1A1I {AOI21 INV NAND2}
    O2A1O1I {OAI21 INV NOR2}
}

proc family {master_name} {
    if {[regexp {^([A-Z0-9]+)x} $master_name -> name]} {
        return $name
    }
    return $master_name
}

set failures {}

# The table may only ask for kinds that the clusters hold
set mix_kinds {}
foreach {master_name count} $spare_gate_mix {
    lappend mix_kinds [family $master_name]
}
foreach name [array names rebuild] {
    foreach kind $rebuild($name) {
        if {$kind ni $mix_kinds} {
            lappend failures "the rebuild table asks for $kind, which the spare mix does not hold"
        }
    }
}

if {[catch {read_db $odb_file} message]} {
    puts "FAIL spare_reach: cannot read $odb_file: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Free spare gates
# A gate is free while its output drives nothing and every input is still
# on a tie net.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_*_gate_* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set free 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_net [$net getName]]} {
            set free 0
        }
    }
    if {$free} {
        lappend spares [list [$inst getName] [family [[$inst getMaster] getName]] [center $inst]]
    }
}
if {![llength $spares]} {
    lappend failures "no free spare gates"
}

# Scan enable logic
# The port's net and every net behind a buffer or inverter on it
set scan_enable_nets {}
set scan_enable_port [$block findBTerm scan_en]
set pending [expr {$scan_enable_port eq "NULL" ? {} : [list [$scan_enable_port getNet]]}]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getName] in $scan_enable_nets} continue
    lappend scan_enable_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [family [[[$iterm getInst] getMaster] getName]] ni {BUF INV}} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Flag registers
# Synthesis appends the flop's kind to a register's name, so a register is
# the instance of its name alone or of its name and a '$' suffix.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set base [lindex [split $name \$] 0]
    if {$base in $flag_registers} {
        dict lappend registers $base $inst
    }
}

# Input cones
# From each D pin back to registers, macro outputs, ports and tie cells.
# Clock nets and scan enable logic end a branch too.
proc input_cone {net} {
    set cone {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getSigType] eq "CLOCK" || [$net getName] in $::scan_enable_nets} continue
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            }
        }
        if {$driver ne ""} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -code error "net [$net getName] has no driver"
        }
        set master [$driver getMaster]
        set name [family [$master getName]]
        if {[$master isBlock] || [$master isSequential] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG|TIE)} $name]} continue
        if {[$driver getName] in $seen} continue
        lappend seen [$driver getName]
        lappend cone $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $cone
}

set cones [dict create]
foreach register $flag_registers {
    if {![dict exists $registers $register]} {
        lappend failures "register $register missing"
        continue
    }
    set found [dict get $registers $register]
    if {[llength $found] > 1} {
        lappend failures "register $register matches [llength $found] instances"
        continue
    }
    set data [[lindex $found 0] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        lappend failures "no cone for $register: its D pin is not connected"
        continue
    }
    if {[catch {input_cone [$data getNet]} cone]} {
        lappend failures "no cone for $register: $cone"
        continue
    }
    dict set cones $register $cone
}

# Cells that a change of the flag must build
# A cone cell whose output also reaches logic outside the cone, or feeds
# such a cell, stays in place for that logic, and a change of the flag
# taps its net as it stands, as ECO 1 reused 16 nets of release 1.1. Only
# the rest, the cells that serve the flag alone, are mapped onto spares.
set exclusive [dict create]
dict for {register cone} $cones {
    set target [lindex [dict get $registers $register] 0]
    set own $cone
    while {1} {
        set kept {}
        foreach inst $own {
            set alone 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} {
                    set alone 0
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ne $target && [$load getInst] ni $own} {
                        set alone 0
                    }
                }
            }
            if {$alone} {
                lappend kept $inst
            }
        }
        if {[llength $kept] == [llength $own]} break
        set own $kept
    }
    dict set exclusive $register $own
}

# Demands
# One for each spare kind that each cell of a flag's own needs, in cone
# order
set demands {}
dict for {register cone} $cones {
    foreach inst $cone {
        if {$inst ni [dict get $exclusive $register]} continue
        set master_name [[$inst getMaster] getName]
        set name [family $master_name]
        if {![info exists rebuild($name)]} {
            lappend failures "no rebuild entry for $master_name ([$inst getName])"
            continue
        }
        foreach kind $rebuild($name) {
            lappend demands [list $register $inst $kind]
        }
    }
}

# Claims
# Every pair of demand and free spare of its kind, nearest first, and each
# demand and each spare taken once across all cones
set pairs {}
set index 0
foreach demand $demands {
    lassign $demand register inst kind
    set place [center $inst]
    foreach spare $spares {
        lassign $spare spare_name spare_kind spare_place
        if {$spare_kind ne $kind} continue
        lappend pairs [list [distance $place $spare_place] $index $spare_name]
    }
    incr index
}
set claimed_by [dict create]
set claim [dict create]
foreach pair [lsort -real -index 0 [lsort -integer -index 1 $pairs]] {
    lassign $pair length index spare_name
    if {[dict exists $claim $index] || [dict exists $claimed_by $spare_name]} continue
    dict set claim $index [list $spare_name $length]
    dict set claimed_by $spare_name $index
}

# Report
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc out {line} {
    puts $line
    puts $::report $line
}

out [format "Spare reach of the LAST flag cones in %s, limit %.1f um" $odb_file $reach_limit_um]
out [format "%d free spare gates" [llength $spares]]
set total_cells 0
set total_out 0
set total_flagged 0
set cones_flagged 0
set worst 0.0
set worst_text ""
set kinds_claimed [dict create]
set index 0
dict for {register cone} $cones {
    lassign [center [lindex [dict get $registers $register] 0]] register_x register_y
    out ""
    out [format "cone %s (%s at %.2f, %.2f um): %d cells" $register \
        [[lindex [dict get $registers $register] 0] getName] $register_x $register_y [llength $cone]]
    set cone_worst 0.0
    set cone_flagged 0

    set own [dict get $exclusive $register]
    foreach inst $cone {
        lassign [center $inst] x y
        if {$inst ni $own} {
            out [format "  %-40s %-22s (%.2f, %.2f): reused, it serves logic outside the cone" \
                [$inst getName] [[$inst getMaster] getName] $x $y]
            continue
        }
        set parts {}
        set flagged 0
        set name [family [[$inst getMaster] getName]]
        if {![info exists rebuild($name)]} {
            set parts [list "no rebuild entry"]
            set flagged 1
        }
        while {$index < [llength $demands] && [lindex $demands $index 1] eq $inst} {
            set kind [lindex $demands $index 2]
            if {[dict exists $claim $index]} {
                lassign [dict get $claim $index] spare_name length
                set far [expr {$length > $reach_limit_um}]
                if {$length > $fail_limit_um} {
                    incr total_out
                }
                lappend parts [format "%s %s %.1f um%s" $kind $spare_name $length [expr {$far ? " FAR" : ""}]]
                dict incr kinds_claimed $kind
                set cone_worst [expr {max($cone_worst, $length)}]
                if {$length > $worst} {
                    set worst $length
                    set worst_text "[$inst getName] $kind $spare_name"
                }
            } else {
                set far 1
                incr total_out
                lappend parts "$kind none free"
            }
            set flagged [expr {$flagged || $far}]
            incr index
        }
        if {$flagged} {
            incr cone_flagged
        }
        out [format "  %-40s %-22s (%.2f, %.2f): %s" [$inst getName] [[$inst getMaster] getName] $x $y [join $parts ", "]]
    }
    out [format "cone %s: %d cells, %d of them the flag's own, worst %.1f um, %d flagged" \
        $register [llength $cone] [llength $own] $cone_worst $cone_flagged]
    incr total_cells [llength $own]
    incr total_flagged $cone_flagged
    if {$cone_flagged} {
        incr cones_flagged
    }
}

out ""
out "Summary"
out [format "cones %d of %d, cells of the flags' own %d" [dict size $cones] [llength $flag_registers] $total_cells]
out "spares claimed: [join [lmap kind $mix_kinds {format "%s %d" $kind [expr {[dict exists $kinds_claimed $kind] ? [dict get $kinds_claimed $kind] : 0}]}] {, }]"
out [format "worst distance %.1f um%s" $worst [expr {$worst_text ne "" ? " ($worst_text)" : ""}]]
out [format "flagged cone cells %d in %d cones (a spare beyond %.1f um or none free)" $total_flagged $cones_flagged $reach_limit_um]
if {$total_out} {
    lappend failures [format "cone cells out of reach in %d of %d cones: %d spares needed beyond %.1f um or none free, %d of %d cells flagged beyond %.1f um (worst %.1f um)" \
        $cones_flagged [llength $flag_registers] $total_out $fail_limit_um $total_flagged $total_cells $reach_limit_um $worst]
}

if {[llength $failures]} {
    out "FAIL spare_reach: [join $failures {; }]"
    close $report
    exit 1
}
out [format "PASS spare_reach: %d cells of the flags' own in %d cones, every spare within %.1f um, %d flagged beyond %.1f um (worst %.1f um)" \
    $total_cells [dict size $cones] $fail_limit_um $total_flagged $reach_limit_um $worst]
close $report
