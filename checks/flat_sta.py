import argparse
import os
import re
import subprocess
import sys

import sta_result

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="sign-off output folder of glazingbar")
parser.add_argument("--framer", required=True, help="sign-off output folder of link_framer")
parser.add_argument("--corner", required=True)
parser.add_argument("--mode", required=True, choices=["func", "shift", "capture"])
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--sdc", required=True)
parser.add_argument("--result", required=True)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

inputs = {
    "CHECK_TOP_NETLIST": os.path.join(arguments.top, "layout", "final.v"),
    "CHECK_FRAMER_NETLIST": os.path.join(arguments.framer, "layout", "final.v"),
    "CHECK_TOP_SPEF": os.path.join(arguments.top, "parasitics", f"{arguments.corner}.spef"),
    "CHECK_FRAMER_SPEF": os.path.join(arguments.framer, "parasitics", f"{arguments.corner}.spef"),
    "CHECK_SDC": arguments.sdc,
}
missing = [path for path in list(inputs.values()) + arguments.liberty
           if not os.path.isfile(path) or os.path.getsize(path) == 0]
if missing:
    sys.exit("flat_sta: missing or empty input: " + ", ".join(missing))

# a stale result must never stand in for this session
for stale in (arguments.result, arguments.result + ".log"):
    if os.path.exists(stale):
        os.remove(stale)
os.makedirs(os.path.dirname(os.path.abspath(arguments.result)), exist_ok=True)

environment = dict(os.environ, **inputs)
environment.update(CHECK_LIBERTY=" ".join(arguments.liberty), CHECK_CORNER=arguments.corner,
                   CHECK_RESULT=arguments.result, SIGNOFF_MODE=arguments.mode)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_sta.tcl")
log_path = arguments.result + ".log"
with open(log_path, "w") as log:
    try:
        run = subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", script], env=environment, stdout=log,
                             stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"flat_sta: sta timed out after {arguments.timeout} s, log in {log_path}")

with open(log_path) as log:
    text = log.read()

# the IO filler, corner and bond pad cells have no timing views and are the only black boxes allowed
physical = re.compile(r"sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+")
problems = [line for line in text.splitlines() if line.startswith("Error") or "flat_sta:" in line]
problems += [line for line in text.splitlines()
             if "not found. Creating black box" in line
             and not physical.fullmatch(re.search(r"module (\S+) not found", line).group(1))]
problems += [line for line in text.splitlines() if re.match(r"Warning \d+: .*\.spef", line)]
if run.returncode != 0 or problems:
    print("\n".join(problems[:20]))
    sys.exit(f"flat_sta: sta stopped or reported problems (exit {run.returncode}), log in {log_path}")

try:
    session = sta_result.read(arguments.result)
except sta_result.ResultError as error:
    sys.exit(f"flat_sta: {error}")
print(f"flat_sta: {arguments.mode} {arguments.corner} done, {len(session['sinks'])} clock sinks, "
      f"unannotated drivers {session['timing']['unannotated']}")
