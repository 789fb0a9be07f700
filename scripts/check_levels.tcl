set block_name $::env(BLOCK)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set level_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$block_name"}]
set shard_dir [expr {[info exists ::env(SHARD_OUT)] ? $::env(SHARD_OUT) : "build/kvc_shard"}]
set shard_stage [expr {[info exists ::env(SHARD_STAGE)] ? $::env(SHARD_STAGE) : $stage}]
set failures 0

proc fail {message} {
  incr ::failures
  puts [format "%-52s FAIL" $message]
}

proc judge {message ok} {
  if {$ok} {
    puts [format "%-52s PASS" $message]
  } else {
    fail $message
  }
}

proc finish {} {
  if {$::failures} {
    puts "check_levels $::block_name $::stage: $::failures failures"
    exit 1
  }
  puts "check_levels $::block_name $::stage: all passed"
  exit 0
}

proc group {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# Standard cells, SLVT cells and macros by master, with fillers, decaps and taps
# apart.
proc census {block} {
  set counts [dict create cells 0 slvt 0 fillers 0 decaps 0 taps 0 macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict with counts {
        dict incr macros $name
      }
    } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
      dict incr counts taps
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts [expr {[string match DECAP* $name] ? "decaps" : "fillers"}]
    } else {
      dict incr counts cells
      if {[string match *_SL $name]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

proc macro_count {counts master} {
  set macros [dict get $counts macros]
  return [expr {[dict exists $macros $master] ? [dict get $macros $master] : 0}]
}

proc cell_limit {level} {
  set file signoff/$level.limits.toml
  if {![file exists $file]} {
    fail "$file missing"
    finish
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^cells\s*=\s*(\d+)} $text -> limit]} {
    fail "no cell limit in $file"
    finish
  }
  return $limit
}

proc report_level {level counts} {
  set cells [dict get $counts cells]
  set slvt [dict get $counts slvt]
  puts "$level: [group $cells] standard cells, not counted [group [dict get $counts fillers]] fillers,\
    [group [dict get $counts decaps]] decaps and [group [dict get $counts taps]] taps"
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  judge [format "%s SLVT %.1f%% (%s cells), limit 25%%" $level $share [group $slvt]] [expr {$cells > 0 && $share <= 25.0}]
}

# LEVEL
set level_db $level_dir/$stage.odb
if {![file exists $level_db]} {
  fail "$level_db missing"
  finish
}
read_db $level_db
set level [census [ord::get_db_block]]
report_level $block_name $level

if {$block_name eq "kvc_shard"} {
  judge "kvc_shard fakeram_256x128 [macro_count $level fakeram_256x128], exactly 2" \
    [expr {[macro_count $level fakeram_256x128] == 2}]
  finish
}

# SHARD
set shard_db_file $shard_dir/$shard_stage.odb
if {![file exists $shard_db_file]} {
  fail "$shard_db_file missing"
  finish
}
set shard_db [odb::dbDatabase_create]
odb::read_db $shard_db $shard_db_file
set shard [census [[$shard_db getChip] getBlock]]
report_level kvc_shard $shard

# ALL LEVELS
# The limit is the sum of the levels' own cell limits, each twice the planned
# count, as in the sign-off limits.
set shard_count [macro_count $level kvc_shard]
judge "kvc_engine shard instances $shard_count, exactly 4" [expr {$shard_count == 4}]

set top_limit [cell_limit kvc_engine]
set shard_limit [cell_limit kvc_shard]
set total [expr {[dict get $level cells] + $shard_count * [dict get $shard cells]}]
set total_limit [expr {$top_limit + 4 * $shard_limit}]
puts "all levels: top [group [dict get $level cells]] + $shard_count x shard [group [dict get $shard cells]] standard cells"
judge "all levels standard cells [group $total], limit [group $total_limit]" [expr {$total <= $total_limit}]

set store_macros [macro_count $level fakeram7_2048x39]
set bucket_macros [macro_count $shard fakeram_256x128]
set srams [expr {$store_macros + $shard_count * $bucket_macros}]
judge "kvc_engine fakeram7_2048x39 $store_macros, exactly 16" [expr {$store_macros == 16}]
judge "kvc_shard fakeram_256x128 $bucket_macros, exactly 2" [expr {$bucket_macros == 2}]
judge "all levels SRAMs $srams, exactly 24" [expr {$srams == 24}]
finish
