import argparse

import report
import sta_result

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--max-unannotated", type=int, default=100)
parser.add_argument("sessions", nargs="+", help="results of checks/flat_sta.py")
arguments = parser.parse_args()
report.start(arguments.report)

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
wanted = [(mode, corner) for mode in ("func", "shift", "capture") for corner in (SLOW, FAST)]
try:
    sessions = sta_result.read_all(arguments.sessions, wanted)
except sta_result.ResultError as error:
    report.abort(arguments.report, str(error))

lines = ["Flat timing of glazingbar with the 16 link_framer netlists and their parasitics",
         "limits (specification): setup at slow with OCV, hold at slow and fast, slack at least 0 ns",
         "",
         f"{'mode':7} {'corner':16} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
         f"{'endpoints':>9} {'unannotated':>11}"]
failures = []
for mode, corner in wanted:
    timing = sessions[(mode, corner)]["timing"]
    setup = corner == SLOW
    setup_wns = f"{timing['setup_wns']:.3f}" if setup else "-"
    setup_tns = f"{timing['setup_tns']:.3f}" if setup else "-"
    lines.append(f"{mode:7} {corner:16} {setup_wns:>10} {setup_tns:>10} {timing['hold_wns']:9.3f} "
                 f"{timing['hold_tns']:9.3f} {timing['setup_endpoints']:9d} {timing['unannotated']:11d}")
    if timing["setup_endpoints"] == 0 or timing["hold_endpoints"] == 0:
        failures.append(f"{mode} {corner} has no constrained endpoint")
    if timing["unannotated"] > arguments.max_unannotated:
        failures.append(f"{mode} {corner} has {timing['unannotated']} drivers without parasitics")
    if setup and timing["setup_wns"] < 0:
        failures.append(f"{mode} {corner} setup WNS {timing['setup_wns']:.3f} ns")
    if timing["hold_wns"] < 0:
        failures.append(f"{mode} {corner} hold WNS {timing['hold_wns']:.3f} ns")

lines.append("")
lines.append("worst paths: the .setup, .hold, .setup_path and .hold_path files beside each session result")
report.finish(arguments.report, lines, failures)
