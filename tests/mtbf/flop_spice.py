# ----------------------------------------------------------------------------
# flop_spice.py : metastability constants of a kit flop by simulation
# ----------------------------------------------------------------------------
import math
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

import numpy

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "asap7")
OSDI = os.path.join(KIT, "models", "osdi", "bsimcmg.osdi")
VT_NETLIST = {"R": "asap7sc7p5t_28_R.sp", "L": "asap7sc7p5t_28_L.sp", "SL": "asap7sc7p5t_28_SL.sp"}

PS = 1e-12
SIM_SECONDS = 300


class SimulationError(RuntimeError):
    pass


# ============================================================================
# Cell netlist
# ============================================================================

def read_subcircuits(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            current = words[1]
            subcircuits[current] = [line]
            continue
        if current:
            subcircuits[current].append(line)
            if words[0].lower() == ".ends":
                current = None
    return subcircuits


def cell_netlist(cell):
    """The cell and its parasitic subcircuits, rewritten for ngspice's OSDI models."""
    vt = cell.rsplit("_", 1)[1]
    subcircuits = read_subcircuits(os.path.join(KIT, "netlist", VT_NETLIST[vt]))
    if cell not in subcircuits:
        raise SimulationError(f"{cell} is not in the kit's netlist")

    order = []
    pending = [cell]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        order.append(name)
        for line in subcircuits[name]:
            if line[:1].lower() == "x":
                pending.append(line.split()[-1])

    text = []
    for name in reversed(order):
        for line in subcircuits[name]:
            line = re.sub(r"\s\$.*", "", line)
            words = line.split()
            if not words:
                continue
            # OSDI devices take names from N and know no W, since a fin
            # device's width follows from nfin.
            if words[0][:1] in "Mm":
                words[0] = "N" + words[0]
                words = [word for word in words if not word.lower().startswith("w=")]
            # Resistances below 1 Ohm, shorts of 10 uOhm among them, stall the
            # time step. They are raised to 1 Ohm, whose time constant with
            # the nets' femtofarads stays under 1e-15 s.
            elif words[0][:1] in "Rr" and len(words) >= 4 and float(words[3]) < 1.0:
                words[3] = "1"
            text.append(" ".join(words))
    return "\n".join(text) + "\n"


def pin_capacitance(liberty, cell, pin):
    with open(liberty) as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SimulationError(f"{cell} is not in {liberty}")
    match = re.search(r"pin \(" + pin + r"\)\s*\{.*?\bcapacitance : ([0-9.]+);", text[start:], re.S)
    if not match:
        raise SimulationError(f"no capacitance of {cell}/{pin} in {liberty}")
    return float(match.group(1)) * 1e-15


# ============================================================================
# Decks
# ============================================================================

class FlopBench:
    """Transient benches of one flop: a first edge sets the old value, and D
    changes at a chosen offset ahead of the second edge."""

    def __init__(self, cell, folder, supply, temperature, model, load, slew=20 * PS,
                 pins=None, threads=4, remove_flop=False):
        self.cell = cell
        self.folder = folder
        self.supply = supply
        self.temperature = temperature
        self.model = model
        self.load = load
        self.slew = slew
        self.pins = pins
        self.threads = threads
        self.remove_flop = remove_flop
        self.edge = 300 * PS
        self.stop = self.edge + 900 * PS
        self.count = 0
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, f"{cell}.sp"), "w") as handle:
            handle.write(cell_netlist(cell))
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            # The simulator evaluates the models on two threads unless told
            # otherwise, and the benches already run side by side.
            handle.write(f"osdi {OSDI}\nset num_threads=1\n")

    def deck(self, offset, rising):
        vdd = self.supply
        half = vdd / 2
        slew = self.slew
        first = 20 * PS
        clock = (f"pwl(0 0 {first:.6e} 0 {first + slew:.6e} {vdd} {first + 130 * PS:.6e} {vdd} "
                 f"{first + 130 * PS + slew:.6e} 0 {self.edge - slew / 2:.6e} 0 {self.edge + slew / 2:.6e} {vdd})")
        old, new = (0.0, vdd) if rising else (vdd, 0.0)
        change = self.edge - offset
        data = (f"pwl(0 {old} {change - slew / 2:.20e} {old} {change + slew / 2:.20e} {new})")
        output_edge = "fall" if rising else "rise"
        pins = self.pins
        flop = (f"Xflop vss vdd {' '.join(pins)} {self.cell}\n" if not self.remove_flop else "")
        return f"""* {self.cell} clock to output at a data offset of {offset:.6e} s
.include {self.model}
.include {self.cell}.sp
.temp {self.temperature}
.options reltol=1e-4 abstol=1e-13 vntol=1e-7
VDD vdd 0 {vdd}
VSS vss 0 0
VSE se 0 0
VSI si 0 0
VRN rn 0 {vdd}
VSN sn 0 {vdd}
VCK clk 0 {clock}
VD d 0 {data}
{flop}CL qn 0 {self.load:.6e}
.tran 1p {self.stop:.6e}
.measure tran old find v(qn) at={self.edge - 10 * PS:.6e}
.measure tran tcq trig v(clk) val={half} rise=2 targ v(qn) val={half} {output_edge}=1
.end
"""

    def run(self, offset, rising):
        self.count += 1
        name = f"{'rise' if rising else 'fall'}_{self.count:04d}.sp"
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(self.deck(offset, rising))
        try:
            result = subprocess.run(["ngspice", "-b", name], cwd=self.folder, capture_output=True,
                                    text=True, timeout=SIM_SECONDS)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{path}: no end after {SIM_SECONDS} s")
        log = result.stdout + result.stderr
        with open(path[:-3] + ".log", "w") as handle:
            handle.write(log)
        # A clock-to-Q measure finds no crossing where the flop kept its old
        # value. Every other error fails the run.
        errors = [line for line in log.splitlines()
                  if re.match(r"\s*Error", line) and "measure" not in line and "out of interval" not in line]
        if result.returncode != 0 or errors:
            raise SimulationError(f"{path}: ngspice failed, see {path[:-3]}.log")
        old = re.search(r"^old\s*=\s*(\S+)", log, re.M)
        if not old:
            raise SimulationError(f"{path}: no output level before the edge, see {path[:-3]}.log")
        # The old value must stand at the output before the second edge.
        level = float(old.group(1))
        expected = self.supply if rising else 0.0
        if abs(level - expected) > 0.1 * self.supply:
            raise SimulationError(f"{path}: output at {level:.3f} V before the edge, not {expected} V")
        delay = re.search(r"^tcq\s*=\s*(\S+)", log, re.M)
        if not delay:
            return None
        return float(delay.group(1))

    def run_many(self, points):
        with ThreadPoolExecutor(self.threads) as pool:
            return list(pool.map(lambda point: self.run(*point), points))


# ============================================================================
# Fit
# ============================================================================

def characterize(bench, rising, log):
    """Critical offset by search, clock-to-Q against the offset's distance
    from it, and tau and the intercept from a straight-line fit."""
    direction = "rising" if rising else "falling"

    nominal = bench.run(200 * PS, rising)
    if nominal is None:
        raise SimulationError(f"{bench.cell}, D {direction}: no output change at a 200 ps offset")
    if bench.run(-200 * PS, rising) is not None:
        raise SimulationError(f"{bench.cell}, D {direction}: output changed with D 200 ps after the edge")

    # Each round tries three offsets side by side and keeps a quarter.
    good, bad = 200 * PS, -200 * PS
    while good - bad > 1e-23:
        points = [bad + (good - bad) * k / 4 for k in (1, 2, 3)]
        results = bench.run_many([(point, rising) for point in points])
        for point, result in zip(points, results):
            if result is not None:
                good = point
                break
            bad = point
    critical = good
    log(f"{bench.cell}, D {direction}: nominal clock to QN {nominal / PS:.2f} ps, "
        f"critical offset {critical / PS:.6f} ps")

    distances = numpy.logspace(-18, -11, 29)
    delays = bench.run_many([(critical + distance, rising) for distance in distances])
    if any(delay is None for delay in delays):
        raise SimulationError(f"{bench.cell}, D {direction}: no output change above the critical offset")
    delays = numpy.array(delays)

    # The straight part lies where the delay exceeds the nominal one by
    # more than 100 ps. Nearer the nominal delay the curve bends.
    deep = delays > nominal + 100 * PS
    if deep.sum() < 6:
        raise SimulationError(f"{bench.cell}, D {direction}: only {deep.sum()} points deep in metastability")
    slope, intercept = numpy.polyfit(numpy.log(distances[deep]), delays[deep], 1)
    tau = -slope
    fitted = intercept + slope * numpy.log(distances[deep])
    residual = numpy.sqrt(numpy.mean((delays[deep] - fitted) ** 2))
    correlation = numpy.corrcoef(numpy.log(distances[deep]), delays[deep])[0, 1]
    if not tau > 0 or correlation > -0.999:
        raise SimulationError(f"{bench.cell}, D {direction}: fit failed, tau {tau / PS:.3f} ps, r {correlation:.5f}")

    # Offsets within w of the critical one on either side leave more than
    # t of settling past the nominal delay, with w = T0 exp(-t / tau).
    window = 2 * math.exp((intercept - nominal) / tau)
    for distance, delay in zip(distances, delays):
        log(f"  {distance:10.3e} s  {delay / PS:9.3f} ps{'' if delay > nominal + 100 * PS else '  (not fitted)'}")
    log(f"  tau {tau / PS:.3f} ps, T0 {window / PS:.4g} ps, rms residual {residual / PS:.3f} ps, "
        f"r {correlation:.6f}, {int(deep.sum())} points")
    return {
        "cell": bench.cell,
        "data": direction,
        "nominal_ps": nominal / PS,
        "critical_ps": critical / PS,
        "tau_ps": tau / PS,
        "t0_ps": window / PS,
        "residual_ps": residual / PS,
        "r": correlation,
        "points": int(deep.sum()),
        "distances_s": [float(distance) for distance in distances],
        "delays_ps": [float(delay / PS) for delay in delays],
    }
