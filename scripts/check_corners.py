"""Liberty files of each corner and one tool session each."""

import glob
import os
import subprocess

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"]


def corner_libs(corner):
    """Standard cells in LVT and SLVT at the corner, and the macros' only view."""
    libs = []
    for vt in ["LVT", "SLVT"]:
        libs += sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
    libs += [f"{PLATFORM}/lib/NLDM/{macro}.lib" for macro in MACROS]
    return libs


def run_session(command, environment, log, timeout):
    """Run one tool session, keep its log, and return whether it ended cleanly, with its lines."""
    env = dict(os.environ, **environment)
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write(f"timed out after {timeout} s\n")
        return False, [f"timed out after {timeout} s"]
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    return result.returncode == 0, lines
