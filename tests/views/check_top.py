#!/usr/bin/env python3
# Block timing model at the top

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
STARTED = []

# Links of the specification: name, clock, budget in ps, inputs, outputs
INTERFACES = [
    ("vertex link", "clk", 640, ["vtx_valid", "vtx_data"], ["vtx_ready"]),
    ("slot stream", "clk", 530, ["slot_valid", "slot_data"], ["slot_ready"]),
    ("setup link", "clk", 470, ["setup_ready"], ["setup_valid", "setup_data"]),
    ("attribute bus", "clk", 590, ["attr_in_data"], ["attr_out_data"]),
    ("ring", "ring_clk", 2000, ["ring_in_valid", "ring_in_data"], ["ring_out_valid", "ring_out_data"]),
]
CLOCKS = ["clk", "ring_clk"]
REGISTER = "DFFHQNx1_ASAP7_75t_L"
DRIVER = "BUFx2_ASAP7_75t_L"


class CheckError(Exception):
    pass


def say(text):
    print(f"check_top: {text}", flush=True)


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def interface_of(pin):
    for interface in INTERFACES:
        if base_name(pin) in interface[3] + interface[4]:
            return interface
    return None


def read_text(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return Path(path).read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text}")


def lef_pins(path):
    design = os.environ.get("VIEW_DESIGN", "pac")
    macro = re.search(rf"^MACRO\s+{design}\b(.*?)^END\s+{design}\b", read_text(path, "block LEF"), re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            raise CheckError(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    return pins


def liberty_pins(path):
    text = read_text(path, "block Liberty")
    design = os.environ.get("VIEW_DESIGN", "pac")
    cell = re.search(rf'\bcell\s*\(\s*"?{design}"?\s*\)', text)
    if not cell:
        raise CheckError(f"{path}: no cell {design}")
    pins = dict(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]))
    if not pins:
        raise CheckError(f"{path}: no pins in cell {design}")
    return pins


def top_clocks(path):
    text = read_text(path, "top SDC")
    periods = {name: float(period) for name, period in
               re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text)}
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[all_clocks\]", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[all_clocks\]", text)
    if set(periods) != set(CLOCKS) or not setup or not hold:
        raise CheckError(f"{path}: expected the periods of {' and '.join(CLOCKS)} and both uncertainties")

    # The block's check arcs already hold its own derated clock paths, so a check derate at the
    # top would count the variation twice
    derates = {side: float(factor) for side, factor in
               re.findall(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)}
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path}: expected an early and a late cell delay derate")
    if re.search(r"^[^#]*-cell_check", text, re.M):
        raise CheckError(f"{path}: derates the cells' checks, which the block's check arcs already hold")
    return periods, float(setup.group(1)), float(hold.group(1)), derates


def write_top(pins, path):
    ports = ["clk", "ring_clk", "neighbor_clk", "neighbor_ring_clk", "source"]
    declarations = [f"  input {port};" for port in ports]
    cells = ["  wire unloaded_q, unloaded_y;",
             f"  {REGISTER} launch_unloaded (.CLK(neighbor_clk), .D(source), .QN(unloaded_q));",
             f"  {DRIVER} driver_unloaded (.A(unloaded_q), .Y(unloaded_y));"]
    widths = {}
    for pin in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    nets = {}
    for pin, direction in pins.items():
        word = re.sub(r"\W+", "_", pin).strip("_")
        interface = interface_of(pin)
        base = base_name(pin)
        if pin in CLOCKS:
            nets[pin] = pin
        elif interface is None:
            # Resets and scan pins become ports of the top, untimed
            if base not in ports:
                ports.append(base)
                width = f"[{widths[base] - 1}:0] " if base in widths else ""
                declarations.append(f"  {direction} {width}{base};")
            nets[pin] = pin
        elif direction == "input":
            clock = "neighbor_" + interface[1]
            cells.append(f"  wire q_{word}, to_{word};")
            cells.append(f"  {REGISTER} launch_{word} (.CLK({clock}), .D(source), .QN(q_{word}));")
            cells.append(f"  {DRIVER} driver_{word} (.A(q_{word}), .Y(to_{word}));")
            nets[pin] = f"to_{word}"
        else:
            clock = "neighbor_" + interface[1]
            cells.append(f"  wire from_{word};")
            cells.append(f"  {REGISTER} capture_{word} (.CLK({clock}), .D(from_{word}), .QN());")
            nets[pin] = f"from_{word}"
    connections = [f".{pin}({net})" for pin, net in nets.items() if base_name(pin) not in widths]
    for base, width in widths.items():
        bits = []
        for bit in range(width - 1, -1, -1):
            if f"{base}[{bit}]" not in nets:
                raise CheckError(f"bus {base} has no bit {bit}")
            bits.append(nets[f"{base}[{bit}]"])
        connections.append(f".{base}({{{', '.join(bits)}}})")
    text = ["// Written by tests/views/check_top.py", f"module pac_top ({', '.join(ports)});"]
    text += declarations + cells
    design = os.environ.get("VIEW_DESIGN", "pac")
    text += [f"  {design} block (\n    " + ",\n    ".join(connections) + ");", "endmodule"]
    path.write_text("\n".join(text) + "\n")


def signoff_facts(path, report, corner):
    # Worst slack of each link port, as {(analysis, port): ps}
    references = {}
    ports = {}
    worst = None
    for line in read_text(path, "sign-off timing facts").splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) >= 3:
            references[fields[1]] = fields[2]
        elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == "min":
            worst = number(fields[2], path) * 1000
        elif fields[0] == "slack" and len(fields) >= 7 and fields[1] in ("max", "min"):
            slack = number(fields[4], path) * 1000
            if fields[2] in ("setup", "hold") and interface_of(fields[6]):
                port = fields[6]
            elif fields[2] in ("output setup", "output hold") and interface_of(fields[5]):
                port = fields[5]
            else:
                continue
            key = (fields[1], port)
            ports[key] = min(slack, ports.get(key, slack))
    if worst is None:
        raise CheckError(f"{path}: no line with the worst hold slack")
    missing = [clock for clock in CLOCKS if clock not in references]
    if missing:
        raise CheckError(f"{path}: no reference register for {', '.join(missing)}")
    key = f"hold_slack_func_{corner}_ns"
    figure = report.get("figures", {}).get(key)
    if figure is None:
        raise CheckError(f"sign-off report has no figure {key}")
    if abs(figure * 1000 - worst) > 0.01:
        raise CheckError(f"{path} ({worst:.1f} ps) and the sign-off report ({figure * 1000:.1f} ps) "
                         "disagree on the worst hold slack, so they come from different runs")
    return references, ports


def count_from(released, references, path):
    # Sign-off places the port delays at its own reference register at each corner, while the
    # released constraints name the one chosen at TT. Count them from sign-off's register here.
    counts = dict.fromkeys(CLOCKS, 0)

    def swap(match):
        line = match.group(0)
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        if not clock or clock.group(1) not in references:
            raise CheckError(f"{released}: port delay without a known clock: {line}")
        counts[clock.group(1)] += 1
        return re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]",
                      lambda _: f"-reference_pin [get_pins {{{references[clock.group(1)]}}}]", line)

    text = re.sub(r"^set_(input|output)_delay .*-reference_pin .*$", swap,
                  read_text(released, "released constraints"), flags=re.M)
    for clock, count in counts.items():
        if count == 0:
            raise CheckError(f"{released}: no port delay of {clock} has a reference register")
    path.write_text(text)


def start_tool(command, script, environment, log):
    say(f"running {script.name}, log {log}")
    with open(log, "w") as output:
        process = subprocess.Popen(command + [str(script)], env={**os.environ, **environment},
                                   stdout=output, stderr=subprocess.STDOUT)
    STARTED.append(process)
    return process, script, log


def finish_tool(job):
    process, script, log = job
    if process.wait() != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise CheckError(f"{script.name} stopped with exit code {process.returncode}:\n" + "\n".join(tail))


def read_table(path, columns):
    rows = []
    for line in read_text(path, "timing table").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            raise CheckError(f"{path}: cannot parse line: {line}")
        rows.append(fields)
    return rows


def pairs(items, what):
    table = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"{what} must be CORNER=VALUE: {item}")
        corner, value = item.split("=", 1)
        table[corner] = value
    return table


def worst(values):
    return min(values) if values else None


def show(item):
    return f"{item[0]:7.1f} {item[1]:18}" if item else f"{'none':>7} {'':18}"


def start_port_timing(corner, args, libraries, references, links, out):
    # Time the link ports on the netlist view with the port delays at sign-off's register
    constraints = out / f"func_{corner}.sdc"
    count_from(args.sdc, references, constraints)
    table = out / f"netlist_{corner}.tsv"
    groups = []
    for name, clock, budget, inputs, outputs in INTERFACES:
        for side, bases in (("input", inputs), ("output", outputs)):
            patterns = sorted({f"{base_name(pin)}[*]" if pin != base_name(pin) else pin
                               for pin in links if base_name(pin) in bases})
            groups.append("{" + f"{{{name}/{side}}} {side} {{{' '.join(patterns)}}}" + "}")
    return table, start_tool(
        args.sta.split() + ["-no_splash", "-exit"], HERE / "port_reference.tcl",
        dict(REFERENCE_LIBS=" ".join(libraries), REFERENCE_NETLIST=args.netlist, REFERENCE_SDC=str(constraints),
             REFERENCE_SPEF=args.spef, REFERENCE_GROUPS=" ".join(groups), REFERENCE_TABLE=str(table)),
        out / f"netlist_{corner}.log")


def port_timing(corner, table, references):
    netlist = {}
    arrivals = {}
    for label, analysis, slack, port, reference in read_table(table, 5):
        if slack == "none":
            raise CheckError(f"{corner}: {label} has no {analysis} path on the netlist view")
        netlist[(label, analysis)] = (number(slack, table), port)
        if reference != "none":
            arrivals.setdefault((interface_of(port)[1], analysis), set()).add(round(number(reference, table), 2))
    for clock in CLOCKS:
        for analysis in ("max", "min"):
            if len(arrivals.get((clock, analysis), ())) != 1:
                raise CheckError(f"{corner}: no single {analysis} arrival of {clock} at {references[clock]}")
            arrivals[(clock, analysis)] = arrivals[(clock, analysis)].pop()
        say(f"{corner}: {clock} reaches sign-off's reference register {references[clock]} "
            f"at {arrivals[(clock, 'max')]:.1f} ps for setup and {arrivals[(clock, 'min')]:.1f} ps for hold")
    return netlist, arrivals


def top_timing(corner, args, libraries, liberty, top, arrivals, out):
    # Clock the neighbor registers at the reference register's arrivals and time the top
    latency = out / f"top_{corner}_latency.sdc"
    latency.write_text("# Written by tests/views/check_top.py\n" + "".join(
        f"set_clock_latency -{analysis} {arrivals[(clock, analysis)]:.3f} "
        f"[get_pins -of_objects [get_nets neighbor_{clock}]]\n" for clock in CLOCKS for analysis in ("max", "min")))
    table = out / f"top_{corner}.tsv"
    drivers = out / f"top_{corner}_driver.tsv"
    log = out / f"top_{corner}.log"
    finish_tool(start_tool(
        args.layout_tool.split() + ["-exit", "-no_init", "-threads", "2"], HERE / "top_timing.tcl",
        dict(TOP_LEFS=" ".join(args.lef + [args.block_lef]), TOP_LIBS=" ".join(libraries + [liberty]),
             TOP_NETLIST=str(top), TOP_SDC=f"{args.top_sdc} {latency}", TOP_TABLE=str(table),
             TOP_DRIVER_TABLE=str(drivers)), log))
    violations = [" ".join(line.split()) for line in Path(log).read_text().splitlines() if "VIOLATED" in line]
    unloaded = {edge: number(delay, drivers) for edge, delay in read_table(drivers, 2)}
    if set(unloaded) != {"rise", "fall"}:
        raise CheckError(f"{drivers}: expected the rise and fall delays of the unloaded driver")
    return read_table(table, 6), unloaded, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="released constraints of mode func")
    parser.add_argument("--top-sdc", default=str(HERE / "top.sdc"))
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER=BLOCK_LIBERTY; the budgets are held at the first corner")
    parser.add_argument("--kit-libraries", action="append", required=True, help="CORNER=LIST, space-separated")
    parser.add_argument("--signoff-facts", action="append", required=True, help="CORNER=sta.tsv of mode func")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    try:
        corners = pairs(args.corner, "--corner")
        kit_libraries = pairs(args.kit_libraries, "--kit-libraries")
        facts = pairs(args.signoff_facts, "--signoff-facts")
        for corner in corners:
            if corner not in kit_libraries or corner not in facts:
                raise CheckError(f"corner {corner} needs --kit-libraries and --signoff-facts")
        for path in args.lef + [args.netlist, args.spef, args.sdc]:
            if not Path(path).is_file():
                raise CheckError(f"missing input: {path}")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        report = json.loads(read_text(args.signoff_report, "sign-off report"))
        periods, setup_uncertainty, hold_uncertainty, derates = top_clocks(args.top_sdc)
        say(f"top derates cell delays by {derates['early']:g} early and {derates['late']:g} late")

        # Compare the pins of the abstract and the timing views
        say(f"reading {args.block_lef}")
        pins = lef_pins(args.block_lef)
        for liberty in corners.values():
            say(f"reading {liberty}")
            timing_pins = liberty_pins(liberty)
            if timing_pins != pins:
                only_lef = sorted(set(pins) - set(timing_pins))[:5]
                only_liberty = sorted(set(timing_pins) - set(pins))[:5]
                turned = sorted(pin for pin in set(pins) & set(timing_pins) if pins[pin] != timing_pins[pin])[:5]
                raise CheckError(f"LEF and {liberty} disagree: only in LEF {only_lef}, "
                                 f"only in Liberty {only_liberty}, other direction {turned}")
        links = [pin for pin in pins if interface_of(pin)]
        say(f"{len(pins)} signal pins agree between LEF and Liberty, {len(links)} of them on links")

        # Write the top: a register on each link pin, the specification's driver on each input
        top = out / "pac_top.v"
        write_top(pins, top)
        say(f"wrote {top} with {len(links)} link registers")

        # Start the netlist view's sessions side by side, one corner each
        sessions = {}
        for corner in corners:
            libraries = kit_libraries[corner].split()
            for library in libraries:
                if not Path(library).is_file():
                    raise CheckError(f"missing kit Liberty: {library}")
            facts_of_corner = signoff_facts(facts[corner], report, corner)
            say(f"{corner}: port timing of the netlist view")
            sessions[corner] = (libraries, facts_of_corner,
                                start_port_timing(corner, args, libraries, facts_of_corner[0], links, out))

        results = {}
        for corner, liberty in corners.items():
            libraries, (references, recorded), (table, job) = sessions[corner]
            finish_tool(job)
            netlist, arrivals = port_timing(corner, table, references)
            say(f"{corner}: timing the top with {liberty}")
            rows, unloaded, violations = top_timing(corner, args, libraries, liberty, top, arrivals, out)
            failures += [f"{corner}: the model's period or pulse width fails at the top: {line}" for line in violations]

            # Turn each path into the margin that the neighbor's budget leaves. An input's budget runs
            # from the neighbor register's clock to the driver's output without load, and an output's
            # from the pin to the neighbor register's clock one period later. The driver's delay without
            # load is derated like the rest of the neighbor's path, so that only the load's share of it
            # falls to the block.
            model = {}
            edges = {}
            for analysis, pin, edge, slack, driver_input, block_arrival in rows:
                interface = interface_of(pin)
                if interface is None:
                    continue
                clock, budget = interface[1], interface[2]
                slack = number(slack, pin)
                reference = arrivals[(clock, analysis)]
                if pins[pin] == "input":
                    derate = derates["late" if analysis == "max" else "early"]
                    external = number(driver_input, pin) - reference + unloaded[edge] * derate
                    margin = slack + external - budget if analysis == "max" else slack - external
                elif analysis == "max":
                    margin = periods[clock] + reference - setup_uncertainty - number(block_arrival, pin) - budget
                else:
                    margin = number(block_arrival, pin) - reference - hold_uncertainty
                # A pin's margin is that of its worse edge
                model[(pin, analysis)] = min(margin, model.get((pin, analysis), margin))
                edges.setdefault((pin, analysis), set()).add(edge)
            missing = [f"{pin} {analysis}" for pin in links for analysis in ("max", "min")
                       if (pin, analysis) not in model]
            if missing:
                raise CheckError(f"{corner}: no path through block pins {missing[:5]} at the top")
            one_edge = [f"{pin} {analysis}" for pin in links for analysis in ("max", "min")
                        if edges[(pin, analysis)] != {"rise", "fall"}]
            if one_edge:
                raise CheckError(f"{corner}: only one edge through block pins {one_edge[:5]} at the top")
            say(f"{corner}: {len(model)} margins from the top")
            results[corner] = (model, netlist, recorded)
    except CheckError as error:
        print()
        say(f"error: {error}")
        print("FAIL check_top: the check could not run")
        return 1
    except Exception as error:
        print()
        say(f"stopped on {type(error).__name__}: {error}")
        print("FAIL check_top: the check could not run")
        return 1
    finally:
        for process in STARTED:
            if process.poll() is None:
                process.terminate()

    # Hold the first corner's setup margins to the budgets. The model may be tighter than the
    # netlist view, because it leaves out exceptions with -through or -to, but not looser.
    budget_corner = next(iter(corners))
    model, netlist, _ = results[budget_corner]
    print()
    print(f"Setup at {budget_corner}: what the neighbor's budget leaves of the period, in ps, from the model "
          f"at the top and from the netlist view")
    print(f"{'interface':14} {'side':7} {'budget':>6}  {'model':26}  {'netlist':26}")
    for name, clock, budget, inputs, outputs in INTERFACES:
        for side, bases in (("input", inputs), ("output", outputs)):
            group = [pin for pin in links if base_name(pin) in bases]
            margin = worst([(model[(pin, "max")], pin) for pin in group])
            viewed = netlist[(f"{name}/{side}", "max")]
            print(f"{name:14} {side:7} {budget:6}  {show(margin)}  {show(viewed)}")
            if margin[0] < 0:
                failures.append(f"{budget_corner} {name} {side}: the budget is {-margin[0]:.1f} ps short "
                                f"at {margin[1]}")
            if margin[0] > viewed[0] + args.tolerance:
                failures.append(f"{budget_corner} {name} {side}: the model leaves {margin[0]:.1f} ps of setup, "
                                f"more than the netlist view's {viewed[0]:.1f} ps and the tolerance")

    # Compare hold at zero external delay with the netlist view and with sign-off. Sign-off keeps
    # only the worst path of each endpoint, so its figure for an interface can lie above the
    # interface's worst path, and the model is held to it from one side.
    for corner, (model, netlist, recorded) in results.items():
        print()
        print(f"Hold at {corner} with a minimum external delay of zero, in ps, from the model at the top, "
              f"the netlist view and sign-off")
        print(f"{'interface':14} {'side':7} {'model':26}  {'netlist':26}  {'sign-off':26}  {'ports kept':>10}")
        for name, clock, budget, inputs, outputs in INTERFACES:
            for side, bases in (("input", inputs), ("output", outputs)):
                group = [pin for pin in links if base_name(pin) in bases]
                margin = worst([(model[(pin, "min")], pin) for pin in group])
                viewed = netlist[(f"{name}/{side}", "min")]
                signed = worst([(recorded[("min", pin)], pin) for pin in group if ("min", pin) in recorded])
                kept = f"{sum(1 for pin in group if ('min', pin) in recorded)}/{len(group)}"
                print(f"{name:14} {side:7} {show(margin)}  {show(viewed)}  {show(signed)}  {kept:>10}")
                if abs(margin[0] - viewed[0]) > args.tolerance:
                    failures.append(f"{corner} {name} {side}: hold from the model {margin[0]:.1f} ps and from "
                                    f"the netlist view {viewed[0]:.1f} ps differ by more than the tolerance")
                if signed and margin[0] > signed[0] + args.tolerance:
                    failures.append(f"{corner} {name} {side}: hold from the model {margin[0]:.1f} ps exceeds "
                                    f"sign-off's {signed[0]:.1f} ps by more than the tolerance")

    # Compare every link pin with sign-off's figure for that port, from one side for the same reason,
    # so that a pin that the model makes too good cannot hide behind a worse one of its interface
    print()
    print("Each link pin against sign-off's worst path from or to that port: the model's largest excess, in ps")
    print(f"{'corner':6} {'analysis':8} {'ports':>5}  {'excess':26}")
    for corner, (model, _, recorded) in results.items():
        for analysis in ("max", "min"):
            excesses = [(model[(pin, analysis)] - recorded[(analysis, pin)], pin) for pin in links
                        if (analysis, pin) in recorded]
            largest = max(excesses) if excesses else None
            print(f"{corner:6} {analysis:8} {len(excesses):5}  {show(largest)}")
            if not excesses:
                failures.append(f"{corner}: sign-off's record gives no {analysis} slack for any link port")
            failures += [f"{corner} {pin}: {'setup' if analysis == 'max' else 'hold'} from the model is "
                         f"{excess:.1f} ps better than sign-off's for the port" for excess, pin in excesses
                         if excess > args.tolerance]

    print()
    for failure in failures[:40]:
        say(failure)
    if len(failures) > 40:
        say(f"and {len(failures) - 40} more")
    if failures:
        print(f"FAIL check_top: {len(failures)} finding(s), tolerance {args.tolerance:g} ps")
        return 1
    print(f"PASS check_top: every budget met, model within {args.tolerance:g} ps of the netlist view and sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
