import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "scripts", "four_state_tb.v")


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    with open(log) as file:
        lines = file.read().splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
parser.add_argument("--build", default=os.path.join(ROOT, "build", "four_state"))
parser.add_argument("--netlist", help="simulate this elaborated netlist instead of elaborating the RTL")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()
build = os.path.abspath(args.build)
os.makedirs(build, exist_ok=True)

if not os.path.isfile(args.design):
    fail(f"no design file {args.design}")
with open(args.design) as file:
    design = json.load(file)

# ELABORATION
# The RTL is flattened to word-level Verilog that Icarus reads. Macros and clock gates stay
# instances, and initial values are dropped so that every register starts unknown.
if args.netlist:
    netlist = os.path.abspath(args.netlist)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
else:
    missing = [path for path in design["files"] if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        fail(f"missing RTL {' '.join(missing)}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib")))[-1:]
    libraries += [os.path.join(kit, f"{macro}.lib") for macro in design["macros"]]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if len(libraries) != len(design["macros"]) + 1 or missing:
        fail(f"kit Liberty files not found in {kit}")

    netlist = os.path.join(build, "rpdcch_elab.v")
    script = os.path.join(build, "elaborate.ys")
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty -lib {library}\n")
        file.write(f"read_slang -D SYNTHESIS --top {design['top']} --ignore-assertions {' '.join(design['files'])}\n")
        file.write(f"hierarchy -check -top {design['top']}\n")
        file.write("proc\nflatten\nmemory -nomap\nbwmuxmap\ndemuxmap\nopt_clean\nsetattr -unset init\n")
        file.write(f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-s", script], os.path.join(build, "elaborate.log"), args.timeout)

# SIMULATION
models = [os.path.join(ROOT, "tb", "models", f"{macro}.sv") for macro in design["macros"]]
missing = [path for path in models if not os.path.isfile(path)]
if missing:
    fail(f"missing memory models {' '.join(missing)}")
if shutil.which("iverilog") is None or shutil.which("vvp") is None:
    fail("Icarus Verilog is not installed")
image = os.path.join(build, "four_state.vvp")
run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", TESTBENCH, netlist] + models,
    os.path.join(build, "compile.log"), args.timeout)
lines = run(["vvp", "-n", image], os.path.join(build, "simulate.log"), args.timeout)

# VERDICT
# Only a single PASS line and no FAIL line counts as a pass, so a simulation that stops
# early or prints nothing fails.
verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
for line in lines:
    if line.startswith(("unknown:", "stall:")):
        print(line)
if len(verdicts) != 1:
    fail(f"the simulation gave {len(verdicts)} verdict lines, see {os.path.join(build, 'simulate.log')}")
print(verdicts[0])
sys.exit(0 if verdicts[0].startswith("FOUR-STATE PASS:") else 1)
