# Placed design gate

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

if {![file exists $def_file]} {
    puts "FAIL: no layout $def_file"
    exit 1
}

# Read the views and the layout
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view $::env(SRAM_VIEWS) {
    if {[string match *_slow_* $view]} {
        read_liberty $view
    }
}
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
puts "check: [llength [$block getInsts]] instances in $def_file"

# Check that every macro is placed inside the core, on the grid, alone
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros"
set expected_macros [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 8}]
if {[llength $macros] != $expected_macros} {
    fail "expected $expected_macros macros, found [llength $macros]"
}

# Check that every supply pin is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
puts "check: $unconnected unconnected supply pins"
if {$unconnected} {
    fail "$unconnected supply pins are not on a supply net"
}

# Read the mode's constraints and catch names that match nothing
set mode $::env(MODE)
set sdc $::env(FDE_ROOT)/constraints/fde_$mode.sdc
if {$mode eq "func" && [info exists ::env(FDE_FUNC_SDC)]} {
    set sdc $::env(FDE_FUNC_SDC)
}
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} read_error]
set messages [sta::redirect_string_end]
if {$read_failed} {
    fail "$mode constraints do not read: $read_error"
}
set unmatched [regexp -all -inline -line {^.*(not found|matched no|no .* matched|STA-[0-9]+).*$} $messages]
if {[llength $unmatched]} {
    fail "$mode constraints: [lindex $unmatched 0]"
}

# Check that every endpoint is constrained
sta::redirect_string_begin
set check_failed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} check_error]
set setup_messages [sta::redirect_string_end]
if {$check_failed} {
    fail "$mode constraint check did not run: $check_error"
}
set lines [lsearch -all -inline -not -regexp [split [string trim $setup_messages] "\n"] {^\s*$}]
puts "check: $mode mode, [llength $lines] lines from the constraint check"
if {[llength $lines]} {
    fail "$mode mode: [lindex $lines 0]"
}

if {$failures} {
    puts "placed design check: $failures failures"
    exit 1
}
puts "placed design check: PASS"
