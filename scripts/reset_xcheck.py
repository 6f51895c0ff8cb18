#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DRIVER = ROOT / "tests/cases/reset_xcheck_tb.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog"
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
THRESHOLDS = ["R", "L", "SL"]

# test_mode gates every synchronized reset, so an unknown test_mode would leave
# the reset itself unknown. It is held at its functional value throughout.
HELD = {"test_mode": 0}

# In a netlist scan_en selects the scan input of every flop and opens every
# clock gate, so left unknown it would make every flop unknown. The RTL does
# not use it. It is held at its functional value in netlist runs.
HELD_NETLIST = {"scan_en": 0}

# Data outputs and the output that qualifies them. A data output may be unknown
# while its qualifier is low and must be known while it is high. Every other
# output is control and must be known at every sampled edge once the reset has
# acted. ahb_hrdata has no qualifier here because the driver makes no read.
# A stream's last bit travels with its beat's data and, like it, has no reset.
# The top's processor ports carry the prefix sp<i>_.
QUALIFIED = {
    "ld_beat_data": "ld_beat_valid",
    "kn_band": "kn_start",
    "kn_seg": "kn_start",
    "kn_border": "kn_start",
    "xout_data": "xout_valid",
    "xout_last": "xout_valid",
    "dma_out_data": "dma_out_valid",
    "dma_out_last": "dma_out_valid",
    "ahb_hrdata": None,
}

# In a netlist scan_out shows the last flop of each chain, a data register
# without reset, while the RTL ties it low. It carries nothing outside shift,
# so netlist runs treat it as data that is never qualified.
QUALIFIED_NETLIST = {"scan_out": None}

# Outputs sampled on a clock other than the design's first one, by name prefix
OTHER_DOMAIN = {"ahb_": "fab_clk", "irq": "fab_clk"}

# Edges skipped after the resets are asserted, per clock. The lane samples its
# reset at the first edge. At the top the core reset passes the synchronizer
# and the three-stage tree, so a lane samples it at the fourth edge, or at the
# fifth when the simulator misses the asynchronous assertion at time 0. The
# fall of fab_rst_n passes a two-flop synchronizer, so the register file and
# the fabric side enter reset at the third edge of fab_clk that samples it low
# (Interface, section "Resets").
SETTLE = {
    "shg_lane": {"core_clk": 1},
    "shg_top": {"core_clk": 6, "fab_clk": 3},
}


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))


def icarus():
    # Icarus 13 is needed, and an older release may stand earlier on some paths.
    compiler = shutil.which("iverilog")
    if compiler is None:
        raise CannotRun("iverilog not found")
    version = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise CannotRun(f"{compiler} is not Icarus Verilog 13 or later")
    return compiler, str(Path(compiler).with_name("vvp"))


def kit_model(name, out):
    # Icarus does not parse the model's edge-sensitive path in its specify block,
    # so the copy leaves the block out. The X read with ce_in low stays.
    source = KIT_MODELS / f"{name}.v"
    if not source.is_file():
        raise CannotRun(f"no kit model for macro {name} ({source})")
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", source.read_text(), flags=re.S | re.M)
    if "<= 'x;" not in text or "specify" in text:
        raise CannotRun(f"unexpected shape of {source}")
    copy = out / source.name
    copy.write_text(text)
    return copy


def cell_models(out):
    # The kit's cell models exist for RVT only. Copies renamed for each
    # threshold serve the LVT and SLVT cells. Flop outputs get 10 ps, because
    # with zero delay a flop on a late clock leaf would take the new value of
    # a flop on an early one.
    files = []
    for threshold in THRESHOLDS:
        for name in CELL_MODELS:
            source = KIT_MODELS / "stdcell" / name
            if not source.is_file():
                raise CannotRun(f"missing cell model {source}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", source.read_text())
            text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);",
                                    text, flags=re.M)
            if "SEQ" in name and delayed < 10:
                raise CannotRun(f"unexpected shape of {source}")
            copy = out / f"{threshold}_{name}"
            copy.write_text(text)
            files.append(str(copy))
    return files


def read_ports(top, files, out):
    # Yosys reads only the top's own file, as a black box, for its port list.
    pattern = re.compile(rf"^\s*module\s+{re.escape(top)}\b", re.M)
    sources = [f for f in files if pattern.search(Path(f).read_text())]
    if len(sources) != 1:
        raise CannotRun(f"module {top} found in {len(sources)} files")
    ports_json = out / "ports.json"
    run(["yosys", "-q", "-p", f"read_verilog -sv -lib {sources[0]}; write_json {ports_json}"],
        out / "ports.log", 60)
    module = json.loads(ports_json.read_text())["modules"].get(top)
    if module is None:
        raise CannotRun(f"yosys found no module {top}")
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def qualifier_of(name, outputs, qualified):
    match = re.fullmatch(r"(sp\d+_)?(.*)", name)
    prefix, base = match.group(1) or "", match.group(2)
    if base not in qualified:
        return False, None
    if qualified[base] is None:
        return True, None
    qualifier = prefix + qualified[base]
    if qualifier not in outputs:
        raise CannotRun(f"{name} is qualified by {qualifier}, which is not an output")
    return True, qualifier


def write_glue(design, ports, held, out):
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + (design.get("more_resets") or [])
    names = {name for name, _, _ in ports}
    for port in clocks + [reset["port"] for reset in resets] + list(held):
        if port not in names:
            raise CannotRun(f"{top} has no port {port}")

    reset_clock = {}
    for reset in resets:
        stem = reset["port"].split("_rst")[0]
        match = [clock for clock in clocks if clock.startswith(stem)]
        if len(match) != 1:
            raise CannotRun(f"no clock for reset {reset['port']}")
        reset_clock[reset["port"]] = match[0]

    outputs = [name for name, direction, _ in ports if direction == "output"]
    domain = {}
    for name in outputs:
        domain[name] = clocks[0]
        for prefix, clock in OTHER_DOMAIN.items():
            if name.startswith(prefix) and clock in clocks:
                domain[name] = clock

    lines = [f"// Generated by scripts/reset_xcheck.py for {top}."]
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        start = " = 1'b0" if name in clocks else ""
        lines.append(f"logic {vector}{name}{start};")
    lines.append("")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(f"  .{name}({name})" for name, _, _ in ports))
    lines.append(");")
    lines.append("")
    for clock in design["clocks"]:
        half_ps = clock["period_ns"] * 500.0
        lines.append(f"always #{half_ps:.1f} {clock['port']} = ~{clock['port']};")
    lines.append("")

    lines.append("task automatic hold_mode_pins();")
    for name, value in held.items():
        lines.append(f"  {name} = 1'b{value};")
    lines.append("endtask")
    lines.append("")

    skipped = set(clocks) | set(reset_clock) | set(held)
    lines.append("task automatic set_inputs(input logic level);")
    for name, direction, width in ports:
        if direction == "input" and name not in skipped:
            lines.append(f"  {name} = {{{width}{{level}}}};")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic assert_resets();")
    for reset in resets:
        lines.append(f"  {reset['port']} = 1'b{0 if reset['active'] == 'low' else 1};")
    lines.append("endtask")
    lines.append("")

    first, others = resets[0], resets[1:]
    lines.append("task automatic release_resets();")
    lines.append(f"  @(negedge {reset_clock[first['port']]});")
    lines.append("  set_inputs(1'b0);")
    lines.append('  $display("R %0d", $time);')
    lines.append("  fork")
    lines.append(f"    {first['port']} = 1'b{1 if first['active'] == 'low' else 0};")
    for reset in others:
        level = 1 if reset["active"] == "low" else 0
        lines.append(f"    begin @(negedge {reset_clock[reset['port']]}); {reset['port']} = 1'b{level}; end")
    lines.append("  join")
    lines.append("endtask")
    lines.append("")

    sampled = {}
    for clock in clocks:
        sampled[clock] = [name for name in outputs if domain[name] == clock]
        if not sampled[clock]:
            continue
        formats = " ".join("%b" for _ in sampled[clock])
        lines.append(f"always @(posedge {clock})")
        lines.append(f'  $display("S {clock} %0d {formats}", $time, {", ".join(sampled[clock])});')
    (out / "reset_xcheck_ports.svh").write_text("\n".join(lines) + "\n")
    return sampled


def check(design, sampled, output_text, qualified):
    top = design["top"]
    settle = SETTLE.get(top)
    if settle is None:
        raise CannotRun(f"no settle edges are set for {top}")
    outputs = {name for names in sampled.values() for name in names}

    edges = {clock: 0 for clock in sampled}
    samples = {clock: 0 for clock in sampled}
    failures = []
    ram_warnings = 0
    finished = False
    release = re.search(r"^R (\d+)$", output_text, re.M)
    if not release:
        raise CannotRun("the simulation did not reach the release")
    release_ps = int(release.group(1))
    for line in output_text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "S" and fields[1] in sampled:
            clock, time_ps, values = fields[1], int(fields[2]), fields[3:]
            names = sampled[clock]
            if len(values) != len(names):
                raise CannotRun(f"sample line with {len(values)} values for {len(names)} outputs")
            edges[clock] += 1
            if edges[clock] <= settle.get(clock, 0):
                continue
            samples[clock] += 1
            value_of = dict(zip(names, values))
            for name in names:
                data, qualifier = qualifier_of(name, outputs, qualified)
                if data and (qualifier is None or value_of.get(qualifier) != "1"):
                    continue
                if re.search(r"[xXzZ]", value_of[name]):
                    when = "in reset"
                    if time_ps >= release_ps:
                        when = f"{(time_ps - release_ps) / 1000:.1f} ns after release"
                    failures.append((name, value_of[name], clock, edges[clock], time_ps, when))
        elif fields[0] in ("R", "D"):
            finished = finished or fields[0] == "D"
        elif line.startswith("warning: ce_in=1"):
            ram_warnings += 1
        elif "$finish called" in line or line.startswith("VCD info"):
            continue
        else:
            raise CannotRun(f"unparsed simulator line: {line}")
    if not finished:
        raise CannotRun("the simulation did not reach its end")
    return failures, samples, ram_warnings


def check_design(json_path, args):
    design = json.loads(Path(json_path).read_text())
    top = design["top"]
    out = Path(args.out) / top
    out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    # A netlist run reads the given netlists in place of the RTL, with the kit's
    # cell models. The top's netlist needs the lane's for its lane instances.
    files = []
    held = dict(HELD)
    qualified = dict(QUALIFIED)
    if args.netlist:
        for name in args.netlist:
            path = ROOT / name
            if not path.is_file():
                raise CannotRun(f"missing netlist {name}")
            files.append(str(path))
        held.update(HELD_NETLIST)
        qualified.update(QUALIFIED_NETLIST)
        print(f"reset-xcheck: {top}: netlists {' '.join(args.netlist)}")
    else:
        for name in design["files"]:
            if args.rtl_dir and name.startswith("rtl/"):
                name = str(Path(args.rtl_dir) / name[len("rtl/"):])
            path = ROOT / name
            if not path.is_file():
                raise CannotRun(f"missing source {name}")
            files.append(str(path))
    models = [str(kit_model(macro, out)) for macro in design.get("macros") or []
              if macro.startswith("fakeram")]
    if args.netlist:
        models += cell_models(out)

    ports = read_ports(top, files, out)
    sampled = write_glue(design, ports, held, out)

    compiler, simulator = icarus()
    run([compiler, "-g2012", "-o", str(out / "sim.vvp"), "-s", "reset_xcheck_tb",
         "-I", str(out), str(DRIVER)] + models + files, out / "compile.log", max(120, args.timeout))
    log = out / "sim.log"
    run([simulator, "-n", str(out / "sim.vvp"), f"+reset_ps={args.reset_ps}", f"+run_ps={args.run_ps}"],
        log, args.timeout)

    failures, samples, ram_warnings = check(design, sampled, log.read_text(), qualified)

    counted = ", ".join(f"{len(names)} on {clock} over {samples[clock]} edges"
                        for clock, names in sampled.items() if names)
    passed = True
    if ram_warnings:
        print(f"reset-xcheck: {top}: FAIL, an SRAM was enabled with an unknown address or write "
              f"enable {ram_warnings} times")
        passed = False
    if failures:
        by_name = {}
        for failure in failures:
            by_name.setdefault(failure[0], []).append(failure)
        print(f"reset-xcheck: {top}: FAIL, {len(by_name)} outputs unknown after the reset has acted")
        for name, found in list(by_name.items())[:20]:
            _, value, clock, edge, time_ps, when = found[0]
            in_reset = sum(1 for failure in found if failure[5] == "in reset")
            print(f"  {name} = {value[:40]} from {clock} edge {edge} ({time_ps / 1000:.3f} ns, {when}), "
                  f"unknown at {in_reset} edges in reset and {len(found) - in_reset} after")
        passed = False
    if passed:
        print(f"reset-xcheck: {top}: pass, outputs {counted}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check in Icarus Verilog")
    parser.add_argument("designs", nargs="+", help="design JSON files")
    parser.add_argument("--out", default="build/checks/reset_xcheck")
    parser.add_argument("--rtl-dir", help="directory that stands in for rtl/")
    parser.add_argument("--netlist", action="append",
                        help="gate-level netlist simulated instead of the RTL, given once for each file")
    parser.add_argument("--reset-ps", type=int, default=20000)
    parser.add_argument("--run-ps", type=int, default=300000)
    parser.add_argument("--timeout", type=int, default=60)
    args = parser.parse_args()
    if args.netlist and (len(args.designs) != 1 or args.rtl_dir):
        print("reset-xcheck: cannot run: --netlist takes exactly one design and no --rtl-dir")
        return 2

    status = 0
    for json_path in args.designs:
        start = time.time()
        try:
            passed = check_design(json_path, args)
        except CannotRun as error:
            print(f"reset-xcheck: {json_path}: cannot run: {error}")
            return 2
        except Exception as error:
            print(f"reset-xcheck: {json_path}: cannot run: {type(error).__name__}: {error}")
            return 2
        print(f"reset-xcheck: {json_path}: {time.time() - start:.1f} s")
        if not passed:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
