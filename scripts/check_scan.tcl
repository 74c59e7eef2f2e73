set failures 0
set checks 0

proc result {name passed text} {
    global failures checks
    incr checks
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc stop {text} {
    puts "FAIL inputs: $text"
    exit 1
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc is_buffer {inst} {
    regexp {__(clk)?buf_|__bufbuf_|__dlygate|__clkdlybuf|__dlymetal} [[$inst getMaster] getName]
}

# INPUTS
foreach name {SCAN_DB SCAN_SDC SLOW_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set (SCAN_DB, SCAN_SDC and SLOW_LIB_FILES are read)"
    }
}
foreach path [concat $::env(SCAN_DB) $::env(SCAN_SDC) $::env(SLOW_LIB_FILES)] {
    if {![file readable $path]} {
        stop "$path cannot be read"
    }
}
if {[catch {
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(SCAN_DB)
    read_sdc $::env(SCAN_SDC)
} message]} {
    stop $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(SCAN_DB) holds no design"
}
set chain_count 16

# CLOCK DOMAINS
# Each scan flop's clock is traced back through buffers, delay cells, inverters and clock gates to the core_clk
# multiplexer (the source of core_clk in the constraints) or to the cell that ring_clk enters.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|invlp)_|__bufbuf_|__dlygate|__clkdlybuf|__dlymetal} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
    return none
}

set core_pins [get_property [get_clocks -quiet core_clk] sources]
if {[llength $core_pins] != 1} {
    stop "$::env(SCAN_SDC) defines no core_clk on one pin"
}
set core_root [[sta::sta_to_db_pin $core_pins] getInst]

# The cell that ring_clk enters is found past the clock buffers that the routed ECO puts on the
# port net, and past antenna diodes.
proc ring_entry {net} {
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![regexp {__diode_} [[$inst getMaster] getName]]} {
                lappend loads $inst
            }
        }
        if {[llength $loads] != 1} {
            return none
        }
        set inst [lindex $loads 0]
        if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm X] getNet]
    }
    return none
}

set ring_root none
set ring_port [$block findBTerm ring_clk]
if {$ring_port ne "NULL"} {
    set ring_root [ring_entry [$ring_port getNet]]
}

set scan_flops {}
set domain [dict create]
set strays {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
    lappend scan_flops $inst
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $core_root} {
        dict set domain $inst core
    } elseif {$root eq $ring_root} {
        dict set domain $inst ring
    } else {
        dict set domain $inst other
        lappend strays [plain_name $inst]
    }
}
set ring_count [llength [lsearch -all [dict values $domain] ring]]
result scan_domains [expr {[llength $scan_flops] > 0 && ![llength $strays]}] \
    "[llength $scan_flops] scan flops, $ring_count on the ring tree, [llength $strays] on neither tree[expr {[llength $strays] ? ": [lrange $strays 0 4]" : ""}]"

# SYNCHRONISER FIRST STAGES
# A first stage is named stage1 inside a synchroniser instance, or takes its data through buffers
# alone from a flop of the other clock tree.
proc data_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

set first_stages [dict create]
foreach inst $scan_flops {
    if {[regexp {(^|/)u_[^/]*sync[^/]*/stage1\y} [plain_name $inst]]} {
        dict set first_stages $inst name
    }
    set driver [data_driver [$inst findITerm D]]
    if {$driver ne "NULL" && [dict exists $domain [$driver getInst]]
        && [dict get $domain [$driver getInst]] ne [dict get $domain $inst]} {
        dict set first_stages $inst structure
    }
}

# CHAINS
# Each chain is followed from scan_in through SCD pins and buffers to scan_out. A fork, a loop, a dead
# end or another chain's scan_out stops it.
proc successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set lengths {}
set broken {}
set stitched [dict create]
set backward 0
set ending {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "$chain: no scan_in\[$chain\] net"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set order {}
    set fault ""
    while {1} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set fault [expr {[llength $next] ? "forks after [llength $order] flops" : "ends after [llength $order] flops"}]
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set fault "reaches $object"
            }
            break
        }
        if {[dict exists $stitched $object]} {
            set fault "meets [plain_name $object] a second time"
            break
        }
        dict set stitched $object $chain
        lappend order $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            set fault "ends at [plain_name $object] with no Q net"
            break
        }
    }
    lappend lengths [llength $order]
    if {$fault ne ""} {
        lappend broken "$chain $fault"
        continue
    }
    foreach this [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[dict get $domain $this] eq "ring" && [dict get $domain $next] ne "ring"} {
            incr backward
        }
    }
    if {[dict exists $first_stages [lindex $order end]]} {
        lappend ending "$chain at [plain_name [lindex $order end]]"
    }
}

result chains [expr {![llength $broken]}] [expr {[llength $broken] ? "broken: [join $broken {, }]" \
    : "$chain_count chains from scan_in to scan_out"}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result chain_lengths [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] \
    "lengths $lengths, $shortest to $longest (within 10%)"
set loose [expr {[llength $scan_flops] - [dict size $stitched]}]
result chain_coverage [expr {$loose == 0}] "[dict size $stitched] of [llength $scan_flops] scan flops on a chain"
result ring_to_core [expr {![llength $broken] && $backward == 0}] "$backward ring-to-core hops"
result chain_ends [expr {![llength $broken] && [dict size $first_stages] > 0 && ![llength $ending]}] \
    "[dict size $first_stages] synchroniser first stages, chains ending on one: [expr {[llength $ending] ? $ending : 0}]"

# SCAN ENABLE
set enable_net [[$block findBTerm scan_en] getNet]
set off 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$net ne $enable_net} {
        incr off
    }
}
result scan_enable [expr {$off == 0}] "[expr {[llength $scan_flops] - $off}] of [llength $scan_flops] SCE pins on scan_en"

# SCAN PORTS
# The shift constraints must time every scan_in into a scan input and every scan_out from a flop.
set untimed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach direction {-from -to} port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] pin {SCD Q} {
        set path [lindex [find_timing_paths $direction [get_ports $port] -path_delay max] 0]
        set inner [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]
        if {$path eq "" || ![string match "*/$pin" [get_full_name [get_property $path $inner]]]} {
            lappend untimed $port
        }
    }
}
result scan_ports [expr {![llength $untimed]}] [expr {[llength $untimed] ? "not timed to or from a flop: $untimed" \
    : "every scan_in timed into an SCD pin and every scan_out from a Q pin in [file tail $::env(SCAN_SDC)]"}]

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
