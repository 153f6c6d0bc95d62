#!/usr/bin/env python3
"""Four-state reset simulation of the final netlist: no control output is unknown after reset."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
]
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
NO_FUNCTION = re.compile(r"^bondpad_")
Q_DELAY_NS = 0.1

# Outputs the specification calls control. Every other output except the
# link data is judged as well, so a new pin cannot slip past.
CONTROL_OUTPUTS = ["in_ready", "out_valid", "status_busy", "status_error", "status_tile_in",
                   "status_tile_out", "ring_dout", "out_clk"]
DATA_OUTPUTS = ["out_data"]

# Clocks (period, first edge in ns) and input levels in func mode, with
# the links idle and the print engine ready
CLOCKS = {"core_clk": (10.0, 0.0), "in_clk": (10.0, 3.3), "ring_clk": (100.0, 20.0)}
LEVELS = {"test_mode": 0, "scan_en": 0, "in_valid": 0, "in_data": 0, "out_ready": 1,
          "ring_din": 0, "ring_latch": 0}

TESTBENCH = r"""
`timescale 1ns/1ps

module kilim_reset_tb;
@DECLARATIONS@

  kilim dut (
@CONNECTIONS@
  );

@CLOCKS@

  int samples[@COUNT@];
  int unknown[@COUNT@];
  int unknown_before[@COUNT@];
  real first_unknown[@COUNT@];
  real release_time;

  // An output is sampled four times a core cycle, away from every edge.
  task automatic sample(input bit judged);
    bit [@COUNT@-1:0] known;
    begin
@SAMPLES@
      for (int i = 0; i < @COUNT@; i++) begin
        if (judged) begin
          samples[i]++;
          if (!known[i]) begin
            unknown[i]++;
            if (first_unknown[i] < 0) begin
              first_unknown[i] = $realtime;
            end
          end
        end else if (!known[i]) begin
          unknown_before[i]++;
        end
      end
    end
  endtask

  initial begin
    for (int i = 0; i < @COUNT@; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      unknown_before[i] = 0;
      first_unknown[i] = -1.0;
    end

    // clocks run from X flops, then rst_n falls and rises between edges
    rst_n = 1'b1;
    #1.25;
    repeat (4 * @BEFORE@) begin
      sample(1'b0);
      #2.5;
    end
    #0.45;
    rst_n = 1'b0;
    #(@RESET_NS@);
    rst_n = 1'b1;
    release_time = $realtime;
    #0.05;
    repeat (4 * @CYCLES@) begin
      sample(1'b1);
      #2.5;
    end

@REPORT@
    $display("RESET SIM DONE release %0.2f ns", release_time);
    $finish;
  end
endmodule
"""


class SimError(Exception):
    pass


def ports_of(netlist):
    """Ports of the top module: [(direction, name, width)]."""
    text = open(netlist).read()
    match = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise SimError(f"{netlist}: no module found")
    if match.group(1) != "kilim":
        raise SimError(f"{netlist}: top module is {match.group(1)}, not kilim")
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(3), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    if not ports:
        raise SimError(f"{netlist}: module kilim has no ports")
    cells = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", match.group(3), re.M))
    cells -= {"input", "output", "inout", "wire", "assign", "module", "reg"}
    return ports, cells


def macro_models(config):
    """Model files of each macro named in the sign-off configuration."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    models = {}
    for macro in data.get("macro", []):
        files = macro.get("model", [])
        if not files:
            raise SimError(f"{config}: macro {macro.get('name')} names no model")
        models[macro["name"]] = [os.path.join(ROOT, path) for path in files]
    return models


def kit_cells(workdir):
    """The kit's cell models with every flop and latch behind a Q delay.

    The clock tree simulates with no delay, so a flop deeper in the tree
    would take its neighbour's new value in the same time step. The kit's
    own model is renamed and wrapped, and the wrapper delays each output.
    """
    for path in KIT_MODELS:
        if not os.path.exists(path):
            raise SimError(f"the kit's model {path} is missing")
    text = open(KIT_MODELS[0]).read()
    udp = open(KIT_MODELS[1]).read()

    # A primitive with an initial value would start its flops known.
    if re.search(r"^\s*initial\b", udp, re.M):
        raise SimError(f"{KIT_MODELS[1]} gives a primitive an initial value, so flops would not start at X")

    wrappers = []
    for name in sorted(set(re.findall(r"^module\s+(\w+)\s*\(", text, re.M))):
        if not SEQUENTIAL.match(name):
            continue
        body = re.search(r"^module\s+" + name + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        outputs = []
        inputs = []
        for direction, names in re.findall(r"^\s*(output|input)\s+([^;]+);", body.group(2), re.M):
            listed = [item.strip() for item in names.split(",")]
            (outputs if direction == "output" else inputs).extend(listed)
        order = [item.strip() for item in body.group(1).split(",")]
        text = re.sub(r"^module\s+" + name + r"\s*\(", f"module kit_{name} (", text, flags=re.M)
        lines = [f"module {name} ({', '.join(order)});"]
        lines += [f"  output {item};" for item in outputs]
        lines += [f"  input {item};" for item in inputs]
        lines += [f"  wire cell_{item};" for item in outputs]
        connections = [f".{item}(cell_{item})" for item in outputs] + [f".{item}({item})" for item in inputs]
        lines.append(f"  kit_{name} u_cell ({', '.join(connections)});")
        lines += [f"  assign #{Q_DELAY_NS} {item} = cell_{item};" for item in outputs]
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    if not wrappers:
        raise SimError(f"no flop models found in {KIT_MODELS[0]}")
    cells = os.path.join(workdir, "kit_cells.v")
    with open(cells, "w") as handle:
        handle.write(text)
        handle.write("\n`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(wrappers) + "\n")
    return cells, set(re.findall(r"^module\s+(\w+)", text + open(KIT_MODELS[2]).read(), re.M))


def stubs(netlist, names):
    """Modules for cells without a function (bond pads): ports only."""
    text = open(netlist).read()
    modules = []
    for name in sorted(names):
        match = re.search(r"^\s*" + name + r"\s+\\?\S+\s*\((.*?)\);", text, re.M | re.S)
        pins = sorted(set(re.findall(r"\.(\w+)\s*\(", match.group(1)))) if match else []
        modules.append(f"module {name} ({', '.join(pins)});\n"
                       + "".join(f"  inout {pin};\n" for pin in pins) + "endmodule\n")
    return "".join(modules)


def testbench(ports, cycles, reset_ns, before):
    declarations = []
    connections = []
    clocks = []
    samples = []
    judged = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name == "rst_n":
                declarations.append(f"  reg {name};")
            elif name in CLOCKS:
                period, phase = CLOCKS[name]
                declarations.append(f"  reg {name} = 1'b0;")
                clocks.append(f"  initial begin\n    #{phase};\n    forever #{period / 2} {name} = ~{name};\n  end")
            elif name in LEVELS:
                declarations.append(f"  reg {vector}{name} = {width}'d{LEVELS[name]};")
            else:
                raise SimError(f"no func-mode level known for the input {name}")
        elif direction == "output":
            declarations.append(f"  wire {vector}{name};")
            if name not in DATA_OUTPUTS:
                for bit in range(width):
                    label = f"{name}[{bit}]" if width > 1 else name
                    net = f"{name}[{bit}]" if width > 1 else name
                    samples.append(f"      known[{len(judged)}] = !$isunknown({net});")
                    judged.append(label)
        else:
            raise SimError(f"inout port {name} on the top")
        connections.append(f"    .{name}({name})")
    for name in ("rst_n", *CLOCKS):
        if name not in [port[1] for port in ports]:
            raise SimError(f"the netlist has no input {name}")
    missing = [name for name in CONTROL_OUTPUTS if name not in [port[1] for port in ports]]
    if missing:
        raise SimError(f"the netlist lacks the control outputs {', '.join(missing)}")
    report = []
    for index, label in enumerate(judged):
        report.append(f'    $display("OUTPUT {label} samples %0d unknown %0d first %0.2f before %0d",'
                      f" samples[{index}], unknown[{index}], first_unknown[{index}], unknown_before[{index}]);")
    text = (TESTBENCH.replace("@DECLARATIONS@", "\n".join(declarations))
            .replace("@CONNECTIONS@", ",\n".join(connections))
            .replace("@CLOCKS@", "\n\n".join(clocks))
            .replace("@SAMPLES@", "\n".join(samples))
            .replace("@REPORT@", "\n".join(report))
            .replace("@COUNT@", str(len(judged)))
            .replace("@CYCLES@", str(cycles))
            .replace("@BEFORE@", str(before))
            .replace("@RESET_NS@", f"{reset_ns:.1f}"))
    return text, judged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final flat Verilog netlist")
    parser.add_argument("--workdir", required=True, help="folder for the models and the simulation")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "kilim.toml"),
                        help="sign-off configuration that names the macro models")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles judged after the release (default 400)")
    parser.add_argument("--reset-ns", type=float, default=30.0,
                        help="time rst_n is held low (default 30 ns, the specification's minimum)")
    args = parser.parse_args()

    started = time.time()
    failures = []

    def result(item, good, text):
        print(f"{'PASS' if good else 'FAIL'} {item:<22} {text}")
        if not good:
            failures.append(item)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            result("reset_sim", False, f"{tool} is not installed")
            return 1
    try:
        os.makedirs(args.workdir, exist_ok=True)
        if not os.path.exists(args.netlist):
            raise SimError(f"netlist {args.netlist} is missing")
        ports, used = ports_of(args.netlist)
        models = macro_models(args.config)
        cells, defined = kit_cells(args.workdir)
        macros = sorted(cell for cell in used if cell in models or cell.startswith("RM_"))
        unmodelled = [cell for cell in macros if cell not in models]
        if unmodelled:
            raise SimError(f"no [[macro]] model in {args.config} for {', '.join(unmodelled)}")
        model_files = []
        for cell in macros:
            for path in models[cell]:
                if not os.path.exists(path):
                    raise SimError(f"model {path} of {cell} is missing")
                if path not in model_files:
                    model_files.append(path)
        empty = sorted(cell for cell in used if cell not in defined and cell not in models and NO_FUNCTION.match(cell))
        stub_path = os.path.join(args.workdir, "stubs.v")
        with open(stub_path, "w") as handle:
            handle.write(stubs(args.netlist, empty))
        bench, judged = testbench(ports, args.cycles, args.reset_ns, 8)
    except (SimError, OSError, tomllib.TOMLDecodeError) as error:
        result("reset_sim", False, str(error))
        return 1

    bench_path = os.path.join(args.workdir, "kilim_reset_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench)
    binary = os.path.join(args.workdir, "kilim_reset.vvp")
    log = os.path.join(args.workdir, "kilim_reset.log")
    files = [cells, KIT_MODELS[1], KIT_MODELS[2], stub_path] + model_files + [args.netlist, bench_path]
    with open(log, "w") as handle:
        built = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "kilim_reset_tb"] + files,
                               stdout=handle, stderr=subprocess.STDOUT)
        if built.returncode == 0:
            subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT)
    output = open(log).read()
    elapsed = time.time() - started
    if built.returncode != 0:
        errors = [line for line in output.splitlines() if "sorry: ifnone" not in line]
        print("\n".join(f"     {line}" for line in errors[:10]))
        result("reset_sim", False, f"the netlist did not compile, log in {log}")
        return 1
    if "RESET SIM DONE" not in output:
        print("\n".join(f"     {line}" for line in output.splitlines()[-10:]))
        result("reset_sim", False, f"the simulation did not finish, log in {log}")
        return 1

    # Per output: samples after the release, unknown ones, first unknown time
    figures = {}
    for line in output.splitlines():
        match = re.match(r"^OUTPUT (\S+) samples (\d+) unknown (\d+) first (\S+) before (\d+)$", line)
        if match:
            figures[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                       int(match.group(5)))
    if sorted(figures) != sorted(judged):
        result("reset_sim", False, f"the log reports {len(figures)} of {len(judged)} outputs, log in {log}")
        return 1
    release = float(re.search(r"RESET SIM DONE release (\S+) ns", output).group(1))

    model_errors = [line for line in output.splitlines() if re.search(r"\bERROR\b|\$error|: error", line, re.I)]
    result("model_errors", not model_errors,
           f"{len(model_errors)} errors from the cell and macro models" + (f" (first: {model_errors[0]})"
                                                                          if model_errors else ""))

    # The flops must start at X, or the run proves nothing.
    unknown_at_start = [label for label, figure in figures.items() if figure[3] > 0]
    result("start_unknown", bool(unknown_at_start),
           f"{len(unknown_at_start)} of {len(judged)} control outputs unknown before reset"
           + (" (the flops did not start at X)" if not unknown_at_start else ""))

    for label in judged:
        samples, unknown, first, _ = figures[label]
        text = f"0 or 1 in {samples - unknown} of {samples} samples, {args.cycles} core cycles after the release"
        if unknown:
            text += f", first X or Z {first - release:.2f} ns after it"
        result(label, samples > 0 and unknown == 0, text)

    print(f"{'FAIL' if failures else 'PASS'} reset simulation: {len(failures)} failing items, "
          f"rst_n low {args.reset_ns:.0f} ns, {elapsed:.0f} s, log in {log}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
