# =============================================================================
# sim_run.py  Exit status and log of a finished simulation
# =============================================================================
from pathlib import Path


def read_run(out, end_marker, failures):
    """Seconds and log text of the run in folder out; problems go to failures."""
    out = Path(out)
    status_path = out / "sim.status"
    status, seconds = (status_path.read_text().split() + ["missing", "?"])[:2] \
        if status_path.is_file() else ("missing", "?")
    if status != "0":
        failures.append(f"simulation exit status {status} (124 is the time-out)")
    log_path = out / "sim.log"
    log = log_path.read_text(errors="replace") if log_path.is_file() else ""
    if end_marker not in log:
        failures.append("simulation did not reach its end")
    return seconds, log
