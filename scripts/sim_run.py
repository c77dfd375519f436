# ------------------------------------------------------------------------------
# sim_run.py   testbench ports and simulator runs for the checks
# ------------------------------------------------------------------------------
import glob
import os
import shlex
import subprocess
import time

KIT_MODEL_GLOBS = ("asap7sc7p5t_*_RVT_TT_*.v", "empty.v")


def kit_models(model_dir):
    paths = []
    for pattern in KIT_MODEL_GLOBS:
        paths += sorted(glob.glob(os.path.join(model_dir, pattern)))
    return paths


def connections(inputs, outputs, driven, watched):
    """Named connections of the device: driven inputs by their bench signal,
    the rest of the inputs at zero, watched outputs to bench wires, the rest open."""
    lines = []
    for port in inputs:
        lines.append("    .%s(%s)" % (port, driven.get(port, "'0")))
    for port in outputs:
        lines.append("    .%s(%s)" % (port, watched.get(port, "")))
    return ",\n".join(lines)


def run(template, top, files, options, out_dir, timeout_s):
    """Run the simulator on FILES with TOP as the root; return (exit code, log
    text, seconds). A time-out gives exit code None."""
    list_path = os.path.abspath(os.path.join(out_dir, "files.f"))
    with open(list_path, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(template.format(top=top, filelist=list_path)) + shlex.split(options)
    log_path = os.path.join(out_dir, "sim.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  cwd=out_dir, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write("cannot start the simulator: %s\n" % error)
            code = 127
    seconds = time.monotonic() - start
    with open(log_path) as handle:
        return code, handle.read(), seconds
