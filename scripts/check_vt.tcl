set results build/flow/results/asap7/nqe/base
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]

proc count_flavours {database} {
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no design"
    }
    set count [dict create RVT 0 LVT 0 SLVT 0 SRAM 0 physical 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            dict incr count physical
        } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
            dict incr count [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
        } else {
            dict incr count other
            puts "no Vt flavour in $name"
        }
    }
    return $count
}

if {[catch {count_flavours $database} count]} {
    puts "FAIL vt_mix cannot count: $count"
    exit 1
}
set cells 0
foreach flavour {RVT LVT SLVT SRAM} {
    incr cells [dict get $count $flavour]
}
puts "database $database"
foreach flavour {RVT LVT SLVT SRAM} {
    set share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
    puts [format "%-5s %8d cells %5.1f%%" $flavour [dict get $count $flavour] $share]
}
puts [format "fill, tap and decap cells counted apart: %d" [dict get $count physical]]

if {!$cells || [dict get $count other]} {
    puts "FAIL vt_mix $cells standard cells, [dict get $count other] without a flavour"
    exit 1
}
set slvt [expr {100.0 * [dict get $count SLVT] / $cells}]
set figure [format "SLVT %.1f%% of %d standard cells (limit %.1f%%)" $slvt $cells $limit]
if {$slvt > $limit} {
    puts "FAIL vt_mix $figure"
    exit 1
}
puts "PASS vt_mix $figure"
