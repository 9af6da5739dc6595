"""Kit simulation models, shared by the netlist checks."""

import glob
import os
import re
import subprocess
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
IO_CELLS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Clock-to-output delay given to every register and latch output. With zero
# delay, Icarus lets a register behind a longer clock path (tree buffers, a
# clock gate) sample the new value of a register clocked a few events earlier.
Q_DELAY_NS = 0.1

# The bond pad has no model and no function
BONDPAD_STUB = "module bondpad_70x70 (inout pad);\nendmodule\n"


def build_dir(name):
    path = os.path.join(PROJECT_DIR, "build", "checks", name)
    os.makedirs(path, exist_ok=True)
    return path


def cell_models(folder, netlist):
    """Run-time copy of the kit's cell models with Q delayed, and the SRAM models the netlist uses."""
    for path in (STDCELL, PRIMITIVES, IO_CELLS):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    with open(STDCELL) as handle:
        text = handle.read()
    delayed, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,\s*(int_fwire_IQN?)\s*\)",
                             r"buf #%g (\1, \2)" % Q_DELAY_NS, text)
    if count == 0:
        raise RuntimeError("no register output found in %s" % STDCELL)

    # Timing is dropped, and the nets that the timing checks would delay are
    # driven from their pins, because Icarus 12 leaves those nets floating.
    delayed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", delayed, flags=re.S)
    delayed = re.sub(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;",
                     lambda match: "\n".join("%swire %s = %s;" % (match.group(1), name.strip(), name.strip()[8:])
                                             for name in match.group(2).split(",")),
                     delayed, flags=re.M)
    stdcell = os.path.join(folder, "sg13g2_stdcell_q_delay.v")
    with open(stdcell, "w") as handle:
        handle.write(delayed)
    stub = os.path.join(folder, "bondpad_70x70.v")
    with open(stub, "w") as handle:
        handle.write(BONDPAD_STUB)

    with open(netlist) as handle:
        macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
    srams = [os.path.join(SRAM_DIR, name + ".v") for name in macros]
    srams += [os.path.join(SRAM_DIR, name) for name in SRAM_CORES]
    for path in srams:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    return [stdcell, PRIMITIVES, IO_CELLS, stub] + srams


def run(command, log, timeout, env=None, cwd=None):
    """Run a command with its output in a log; return (seconds, return code, output)."""
    start = time.time()
    merged = dict(os.environ)
    if env:
        merged.update(env)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=merged, cwd=cwd or PROJECT_DIR)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\ntimed out after %d s\n" % timeout
        code = -1
    except FileNotFoundError as missing:
        output, code = "cannot run: %s\n" % missing, -1
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    return time.time() - start, code, output


def openroad(script, log, env, timeout=900):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", os.path.join(PROJECT_DIR, script)]
    return run(command, log, timeout, env=env)


def verdict(name, passed, figure):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, figure))
    sys.stdout.flush()
    return 0 if passed else 1
