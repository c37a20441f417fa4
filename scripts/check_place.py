#!/usr/bin/env python3
"""Hold a placed database to its constraints, macros and supplies.

usage: check_place.py DATABASE SDC [SDC ...]
"""

import os
import pathlib
import re
import subprocess
import sys
import tempfile

SESSION = r"""
set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# liberty of the cells and of every macro master in the database
set probe [odb::dbDatabase_create]
odb::read_db $probe $database
set macro_masters {}
foreach lib [$probe getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
odb::dbDatabase_destroy $probe
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  set lib $sram_dir/lib/${master}_slow_1p08V_125C.lib
  if {[file exists $lib]} {
    read_liberty $lib
  } else {
    puts "CHECK macro_view $master no Liberty at $lib"
  }
}
read_db $database
source $platform/setRC.tcl

puts "MARK sdc_begin"
read_sdc $sdc
puts "MARK sdc_end"

# unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay bounds, such as the
# first stage behind an asynchronous port, so each listed pin is timed again
set unconstrained {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  foreach name [lrange $problem 1 end] {
    set endpoint [get_ports -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_pins -quiet $name]
    }
    if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
      lappend unconstrained $name
    }
  }
}
foreach pin [lrange $unconstrained 0 19] {
  puts "CHECK unconstrained $pin"
}
puts "COUNT unconstrained [llength $unconstrained]"

if {!$::env(CHECK_PHYSICAL)} {
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# macros
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "COUNT macros [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "CHECK macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "CHECK macro $name is turned to [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "CHECK macro $name origin is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK macro $name lies outside the core"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      puts "CHECK macro $name overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} {
        puts "CHECK supply [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "COUNT unconnected_supply_pins $unconnected"
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "CHECK supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net} message]} {
    puts "CHECK grid $net: $message"
  }
}
"""

STA_WARNING = re.compile(r"\[WARNING STA-\d+\]|\[ERROR|^Error")


def run_mode(database, sdc, physical):
    environment = dict(os.environ, CHECK_DATABASE=str(database), CHECK_SDC=str(sdc),
                       CHECK_PHYSICAL="1" if physical else "0")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SESSION)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, env=environment, timeout=1800)
    finally:
        os.unlink(script.name)
    lines = (result.stdout + result.stderr).splitlines()

    problems = []
    in_sdc = False
    counts = {}
    for line in lines:
        if line.startswith("MARK sdc_begin"):
            in_sdc = True
        elif line.startswith("MARK sdc_end"):
            in_sdc = False
        elif in_sdc and STA_WARNING.search(line):
            problems.append(f"constraint: {line.strip()}")
        elif line.startswith("CHECK "):
            problems.append(line[6:])
        elif line.startswith("COUNT "):
            key, value = line.split()[1:3]
            counts[key] = int(value)

    # a session that stopped early is a failure, never a pass
    expected = ["unconstrained"] + (["macros", "unconnected_supply_pins"] if physical else [])
    missing = [key for key in expected if key not in counts]
    if result.returncode != 0 or missing:
        tail = "\n".join(lines[-15:])
        problems.append(f"openroad stopped (exit {result.returncode}, no count of {', '.join(missing) or 'nothing'}):\n{tail}")
    if physical and counts.get("macros") == 0:
        problems.append("no macro found in the database")
    return problems, counts


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    database = pathlib.Path(sys.argv[1])
    sdcs = [pathlib.Path(name) for name in sys.argv[2:]]
    for path in [database] + sdcs:
        if not path.is_file():
            print(f"FAIL check_place: no file {path}")
            sys.exit(1)

    if os.environ.get("VARIANT"):
        print(f"setting BINS={os.environ.get('BINS', '?')}, variant {os.environ['VARIANT']}, {database}")
    failed = 0
    for index, sdc in enumerate(sdcs):
        problems, counts = run_mode(database, sdc, physical=(index == 0))
        figures = " ".join(f"{key}={value}" for key, value in sorted(counts.items()))
        if problems:
            failed += 1
            print(f"FAIL check_place {sdc.name}: {len(problems)} problems ({figures})")
            shown = {}
            for problem in problems:
                kind = problem.split()[0]
                shown[kind] = shown.get(kind, 0) + 1
                if shown[kind] <= 10:
                    print(f"  {problem}")
        else:
            print(f"PASS check_place {sdc.name} ({figures})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
