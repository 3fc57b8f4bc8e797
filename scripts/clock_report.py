#!/usr/bin/env python3
"""Clock skew, insertion delay and clock-network slew of a routed layout, for each mode and corner.

Every pin of the clock network is held to the lower of the constraints' clock-path
slew limit and the flow's clock_slew_limit.
"""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
from collections import defaultdict

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

SESSION = r"""
source flow/settings.tcl
set_thread_count $thread_count
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
define_corners @CORNER@
foreach flavor $vt_flavors {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty -corner @CORNER@ [glob $lib_dir/asap7sc7p5t_${family}_${flavor}VT_@TAG@_nldm_$release.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty -corner @CORNER@ $lib_dir/$macro.lib
}
read_def @LAYOUT@

# clock-path slew limits as the constraints set them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set sdc_args $args
  set words {}
  foreach word $args {
    if {![string match -* $word]} {
      lappend words $word
    }
  }
  if {"-clock_path" in $args || "-data_path" ni $args} {
    foreach object [lindex $words 1] {
      if {![catch {get_name $object} name] && [llength [get_clocks -quiet $name]]} {
        lappend ::clock_slew_limits $name [lindex $words 0]
      }
    }
  }
  sdc_set_max_transition {*}$sdc_args
}
set ::clock_tree_built 1
read_sdc @SDC@
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set output [open @OUTPUT@ w]
foreach {clock limit} $clock_slew_limits {
  puts $output "limit\t$clock\t$limit"
}
foreach clock [all_clocks] {
  puts $output "limit\t[get_name $clock]\t$clock_slew_limit"
}

proc pin_line {kind clock pin} {
  set slew [get_property $pin slew_max]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return "$kind\t$clock\t[get_full_name $pin]\t$slew\t$early\t$late"
}

# Each clock's network is followed from its port through buffers,
# inverters and clock gates down to the pins that it clocks.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "clock report: clock $name has no port of that name"
  }
  puts $output [pin_line port $name [get_ports $name]]
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      if {[$term isOutputSignal]} {
        puts $output [pin_line driver $name $pin]
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        puts $output [pin_line macro $name $pin]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        puts $output [pin_line tree $name $pin]
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        puts $output [pin_line gate $name $pin]
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        puts $output [pin_line sink $name $pin]
      } else {
        puts $output [pin_line other $name $pin]
      }
    }
  }
}
close $output
"""


class ReportError(Exception):
    pass


def run_session(args, mode, sdc, corner):
    folder = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, "clock_pins.tsv")
    if os.path.exists(output):
        os.remove(output)
    script = os.path.join(folder, "clock_pins.tcl")
    text = SESSION
    for key, value in {"@CORNER@": corner, "@TAG@": CORNERS[corner], "@LAYOUT@": args.layout,
                       "@SDC@": sdc, "@OUTPUT@": output}.items():
        text = text.replace(key, value)
    with open(script, "w") as handle:
        handle.write(text)
    log = os.path.join(folder, "clock_pins.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.run) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    if status != 0:
        raise ReportError(f"{mode}/{corner}: the timing session failed with status {status}, see {log}")
    if not os.path.exists(output):
        raise ReportError(f"{mode}/{corner}: the timing session wrote no {output}, see {log}")
    return output


def read_pins(path):
    limits = {}
    pins = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "limit" and len(fields) == 3:
            limits[fields[1]] = min(float(fields[2]), limits.get(fields[1], float("inf")))
        elif len(fields) == 6:
            kind, clock, pin, slew, early, late = fields
            try:
                pins.append((kind, clock, pin, float(slew), float(early), float(late)))
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable timing values: {line.strip()}")
        else:
            raise ReportError(f"{path}:{number}: unreadable line: {line.strip()}")
    return limits, pins


def summarize(mode, corner, limits, pins):
    lines = []
    failures = []
    by_clock = defaultdict(list)
    for entry in pins:
        by_clock[entry[1]].append(entry)
    for clock in sorted(by_clock):
        entries = by_clock[clock]
        sinks = [e for e in entries if e[0] == "sink"]
        if not sinks:
            failures.append(f"{mode}/{corner} {clock}: no register is clocked")
            continue
        latest = max(sinks, key=lambda e: e[5])
        earliest = min(sinks, key=lambda e: e[5])
        mean = sum(e[5] for e in sinks) / len(sinks)
        worst = max(entries, key=lambda e: e[3])
        lines.append(f"{mode:6} {corner:3} {clock:6} {len(sinks):7d} {earliest[5]:8.1f} {mean:8.1f} {latest[5]:8.1f} "
                     f"{latest[5] - earliest[5]:7.1f} {worst[3]:7.1f}  {worst[2]}")
        for kind, _, pin, _, _, late in entries:
            if kind == "macro":
                lines.append(f"{'':19} macro {pin} at {late:.1f} ps, {late - mean:+.1f} ps from the registers' mean")
        limit = limits.get(clock)
        if limit is None:
            continue
        over = [e for e in entries if e[3] > limit]
        lines.append(f"{'':19} slew limit {limit:.1f} ps on the clock path: {len(over)} of {len(entries)} pins over it")
        for kind, _, pin, slew, _, _ in sorted(over, key=lambda e: -e[3])[:10]:
            failures.append(f"{mode}/{corner} {clock}: {kind} pin {pin} has a slew of {slew:.1f} ps, over {limit:.1f} ps")
        if len(over) > 10:
            failures.append(f"{mode}/{corner} {clock}: and {len(over) - 10} more pins over the slew limit")
    return lines, failures, set(limits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed layout (DEF)")
    parser.add_argument("--run", required=True, help="command that runs a Tcl script of the router in batch")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, once for each mode")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="default: ss, tt and ff")
    parser.add_argument("--work", default="build/backend/clock", help="folder for the sessions' scripts and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    corners = args.corner or ["ss", "tt", "ff"]

    if not os.path.isfile(args.layout):
        print(f"FAIL clock report: no layout {args.layout}")
        return 1
    digest = hashlib.sha256(open(args.layout, "rb").read()).hexdigest()[:16]
    print(f"layout: {args.layout} (sha256 {digest})")
    print("times in ps; latency is the late arrival of the rising edge at each register clock pin")
    print(f"{'mode':6} {'cor':3} {'clock':6} {'regs':>7} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7} {'slew':>7}  worst slew at")

    failures = []
    limited = set()
    for spec in args.mode:
        mode, _, sdc = spec.partition("=")
        if not sdc or not os.path.isfile(sdc):
            failures.append(f"mode {spec}: no constraints file")
            continue
        for corner in corners:
            try:
                limits, pins = read_pins(run_session(args, mode, sdc, corner))
            except (ReportError, subprocess.TimeoutExpired) as error:
                failures.append(str(error))
                continue
            if not pins:
                failures.append(f"{mode}/{corner}: no clock pin was found")
                continue
            lines, found, clocks = summarize(mode, corner, limits, pins)
            limited |= {f"{mode}:{clock}" for clock in clocks}
            print("\n".join(lines))
            failures.extend(found)

    if not limited:
        failures.append("no clock-path slew limit was read, so no slew was judged")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock report: " + (f"{len(failures)} failures" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
