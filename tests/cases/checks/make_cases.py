import os

folder = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def session(mode, corner, sinks=True, sram=True, links=range(16), end=True):
    lines = ["# written by make_cases.py", f"session {mode} {CORNERS[corner]}",
             "timing setup_wns 0.1200 setup_tns 0.0000 hold_wns 0.0300 hold_tns 0.0000 setup_endpoints 24000 "
             "hold_endpoints 24000 unannotated 12",
             "pad core_clk rise 0.2833 fall 0.2345"]
    if sinks:
        lines += ["sink top acknowledge_reg/CLK rise 2.1000", "sink framer g_link[0].u_framer/active_reg/CLK rise 2.2000"]
        if sram:
            lines.append("sink sram u_schedule.g_bank[0].u_bank.u_sram/A_CLK rise 1.9000")
        if mode == "func":
            lines += ["sink link_div_clk0 u_out0.rise_q[0]_reg/CLK rise 2.6000",
                      "sink link_div_clk1 u_out1.rise_q[0]_reg/CLK rise 2.6000"]
    if mode == "func":
        for link in links:
            for launch in ("rise", "fall"):
                for transition in ("rise", "fall"):
                    lines.append(f"link {link} {launch} {transition} data 7.1000 forwarded 7.2000")
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


cases = {
    "sta_func_typ.txt": session("func", "typ"),
    "sta_func_fast.txt": session("func", "fast"),
    "sta_shift_slow.txt": session("shift", "slow"),
    "sta_shift_fast.txt": session("shift", "fast"),
    "sta_capture_slow.txt": session("capture", "slow"),
    "sta_capture_fast.txt": session("capture", "fast"),
    "sta_func_slow.txt": session("func", "slow"),
    # bad inputs: a session that stopped early, no SRAM clock pin, a link without arrivals
    "sta_unfinished.txt": session("func", "slow", end=False),
    "sta_func_slow_no_sram.txt": session("func", "slow", sram=False),
    "sta_func_slow_link_missing.txt": session("func", "slow", links=[link for link in range(16) if link != 5]),
}
for name, text in cases.items():
    with open(os.path.join(folder, name), "w") as case:
        case.write(text)
