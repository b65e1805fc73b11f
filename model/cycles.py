import argparse
import importlib
import math
import sys

LIMIT = 30000
PLANNED_LANES = 4
LANE_CHOICES = (3, 4, 5)

# BUDGETS AT FOUR LANES
COVARIANCE_AT_4 = 2400
SCAN_AT_4 = 5200
SELECT = 50
DETECT = 500
SEQUENCING = 600

# JACOBI
ROTATIONS = 4 * 120
PIVOT_PERIOD = 29
ROTATION_LANE_CYCLES = 90
JACOBI_FIXED = 680  # fill, drain and row changes, the 4-lane budget less 480 periods of 29


def scaled(budget, lanes):
    return math.ceil(budget * PLANNED_LANES / lanes)


def rotation_period(lanes):
    return max(PIVOT_PERIOD, math.ceil(ROTATION_LANE_CYCLES / lanes))


def budget(lanes):
    return {
        "covariance": scaled(COVARIANCE_AT_4, lanes),
        "jacobi": ROTATIONS * rotation_period(lanes) + JACOBI_FIXED,
        "select": SELECT,
        "scan": scaled(SCAN_AT_4, lanes),
        "detect": DETECT,
        "sequencing": SEQUENCING,
    }


# UNIT CYCLE FUNCTIONS
# A unit model that defines cycles(lanes) replaces the budget of its phase.
UNIT_MODELS = {
    "covariance": ("model.covariance", "cycles"),
    "jacobi": ("model.jacobi", "jacobi_cycles"),
    "select": ("model.scan", "select_cycles"),
    "scan": ("model.scan", "cycles"),
    "detect": ("model.detect", "cycles"),
}


def unit_cycles(phase, lanes):
    module_name, function_name = UNIT_MODELS[phase]
    try:
        module = importlib.import_module(module_name)
    except ImportError:
        return None
    function = getattr(module, function_name, None)
    return None if function is None else int(function(lanes))


def phases(lanes, use_units=True):
    """Cycles of each phase and where the figure comes from."""
    table = {}
    for phase, cycles in budget(lanes).items():
        measured = unit_cycles(phase, lanes) if use_units and phase in UNIT_MODELS else None
        table[phase] = (cycles, "budget") if measured is None else (measured, "unit model")
    return table


def total(lanes, use_units=True):
    return sum(cycles for cycles, _ in phases(lanes, use_units).values())


def allowed_lanes(use_units=True):
    return [lanes for lanes in LANE_CHOICES if total(lanes, use_units) <= LIMIT]


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.cycles",
        description="Cycle model of a measurement, from the last CSI beat to the result, for each lane count.")
    parser.add_argument("--budget-only", action="store_true", help="ignore the unit models' own cycle functions")
    arguments = parser.parse_args(argv)
    use_units = not arguments.budget_only

    tables = {lanes: phases(lanes, use_units) for lanes in LANE_CHOICES}
    names = list(tables[LANE_CHOICES[0]])
    print(f"{'phase':<12}" + "".join(f"{'LANES=' + str(lanes):>10}" for lanes in LANE_CHOICES) + "  source")
    for name in names:
        row = "".join(f"{tables[lanes][name][0]:>10}" for lanes in LANE_CHOICES)
        sources = sorted({tables[lanes][name][1] for lanes in LANE_CHOICES})
        print(f"{name:<12}{row}  {', '.join(sources)}")
    print(f"{'total':<12}" + "".join(f"{total(lanes, use_units):>10}" for lanes in LANE_CHOICES))
    allowed = allowed_lanes(use_units)
    print(f"LANES within {LIMIT}: {' '.join(str(lanes) for lanes in allowed) if allowed else 'none'}")
    return 0 if PLANNED_LANES in allowed else 1


if __name__ == "__main__":
    sys.exit(main())
