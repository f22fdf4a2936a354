import os
import subprocess
import sys
import time

design = os.environ.get("DESIGN", "noddy_clu")
views = os.environ["HANDOFF_DIR"]
threads = os.environ.get("FLOW_THREADS", "4")
corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
modes = ("func", "bist", "shift", "capture")


def view_path(name):
    return os.path.join(views, name)


# each check: the view it reads by default, and the tool, script and settings that read it
checks = {
    "lef": (f"{design}.lef", "openroad", "flow/handoff_check_layout.tcl", {"CHECK_VIEW": "lef"}),
    "netlist": (f"{design}.v", "openroad", "flow/handoff_check_layout.tcl", {"CHECK_VIEW": "netlist"}),
    "netlist_pg": (f"{design}_pg.v", "openroad", "flow/handoff_check_layout.tcl", {"CHECK_VIEW": "netlist_pg"}),
    "gds": (f"{design}.gds", "klayout", "flow/handoff_check_gds.py", {}),
    "scandef": (f"{design}.scandef", "python", "flow/handoff_check_scandef.py", {}),
}
for corner, name in corners.items():
    checks[f"liberty_{corner}"] = (f"{design}_{name}.lib", "sta", "flow/handoff_check_timing.tcl",
                                   {"CHECK_VIEW": "liberty", "CHECK_CORNER": corner})
    checks[f"spef_{corner}"] = (f"{design}_{corner}.spef", "sta", "flow/handoff_check_timing.tcl",
                                {"CHECK_VIEW": "spef", "CHECK_CORNER": corner})
for mode in modes:
    checks[f"sdc_{mode}"] = (f"{design}_{mode}.sdc", "sta", "flow/handoff_check_timing.tcl",
                             {"CHECK_VIEW": "sdc", "CHECK_MODE": mode})


def run(check, path=None, log=None):
    default, tool, script, settings = checks[check]
    path = path or view_path(default)
    log = log or view_path(os.path.join("checks", f"{check}.log"))
    os.makedirs(os.path.dirname(log), exist_ok=True)
    environment = dict(os.environ, CHECK_FILE=path, CHECK_LOG=log, CHECK_MANIFEST=view_path(f"{design}.manifest"),
                       **settings)
    if tool == "openroad":
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", threads, script]
    elif tool == "sta":
        command = ["sta", "-no_splash", "-exit", script]
    else:
        command = [os.environ.get("PYTHON_EXE", "python3"), script]
    start = time.time()
    with open(log, "w") as channel:
        status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as channel:
        lines = channel.read().splitlines()
    verdict = [line for line in lines if line.startswith("CHECK ")]
    # a check that ends without its verdict line has crashed, and counts as failed
    passed = status == 0 and bool(verdict) and verdict[-1].endswith(": passed")
    errors = [line for line in lines if line.startswith(("FAIL ", "[ERROR", "Error"))]
    summary = verdict[-1] if verdict else f"stopped without a verdict, exit {status}"
    return passed, summary, time.time() - start, errors


if __name__ == "__main__":
    chosen = sys.argv[1:] or list(checks)
    failed = 0
    for check in chosen:
        passed, summary, seconds, reasons = run(check)
        print(f"{check:12} {'passed' if passed else 'FAILED':7} {seconds:5.0f} s  {summary}")
        for reason in reasons[:5]:
            print(f"{'':14}{reason}")
        failed += not passed
    print(f"handoff checks: {len(chosen) - failed} of {len(chosen)} passed")
    sys.exit(1 if failed else 0)
