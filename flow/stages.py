#!/usr/bin/env python3
"""Content-keyed ORFS stage runner"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import yaml

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BUILD = PROJECT / "build" / "flow"
PLATFORM = "asap7"

# Each step gives its name, the ORFS stage whose settings count, its make targets and its result
STEPS = [
    ("yosys", "synth", ["do-yosys-canonicalize", "do-yosys"], "1_2_yosys.v"),
    ("1_synth", "synth", ["do-1_synth"], "1_synth.odb"),
    ("2_1_floorplan", "floorplan", ["do-2_1_floorplan"], "2_1_floorplan.odb"),
    ("2_2_floorplan_macro", "floorplan", ["do-2_2_floorplan_macro"], "2_2_floorplan_macro.odb"),
    ("2_3_floorplan_tapcell", "floorplan", ["do-2_3_floorplan_tapcell"], "2_3_floorplan_tapcell.odb"),
    ("2_4_floorplan_pdn", "floorplan",
     ["do-2_4_floorplan_pdn", "do-2_floorplan", "do-2_floorplan.sdc"], "2_floorplan.odb"),
    ("3_1_place_gp_skip_io", "place", ["do-3_1_place_gp_skip_io"], "3_1_place_gp_skip_io.odb"),
    ("3_2_place_iop", "place", ["do-3_2_place_iop"], "3_2_place_iop.odb"),
    ("3_3_place_gp", "place", ["do-3_3_place_gp"], "3_3_place_gp.odb"),
    ("3_4_place_resized", "place", ["do-3_4_place_resized"], "3_4_place_resized.odb"),
    ("3_5_place_dp", "place", ["do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb"),
    ("4_1_cts", "cts", ["do-4_1_cts", "do-4_cts"], "4_cts.odb"),
    ("5_1_grt", "grt", ["do-5_1_grt"], "5_1_grt.odb"),
    ("5_2_route", "route", ["do-5_2_route"], "5_2_route.odb"),
    ("5_3_fillcell", "route", ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb"),
    ("6_1_fill", "final", ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc"], "6_1_fill.odb"),
    ("6_report", "final", ["do-6_report"], "6_final.odb"),
    ("6_gds", "final", ["do-gds"], "6_final.gds"),
]

# Hooks that only one step of a stage reads
STEP_HOOKS = {
    "FOOTPRINT_TCL": "2_1_floorplan", "IO_CONSTRAINTS": "2_1_floorplan",
    "PRE_FLOORPLAN_TCL": "2_1_floorplan", "POST_FLOORPLAN_TCL": "2_1_floorplan",
    "MACRO_PLACEMENT_TCL": "2_2_floorplan_macro", "PRE_MACRO_PLACE_TCL": "2_2_floorplan_macro",
    "POST_MACRO_PLACE_TCL": "2_2_floorplan_macro",
    "TAPCELL_TCL": "2_3_floorplan_tapcell", "PRE_TAPCELL_TCL": "2_3_floorplan_tapcell",
    "POST_TAPCELL_TCL": "2_3_floorplan_tapcell",
    "PDN_TCL": "2_4_floorplan_pdn", "PRE_PDN_TCL": "2_4_floorplan_pdn",
    "POST_PDN_TCL": "2_4_floorplan_pdn",
    "PRE_GLOBAL_PLACE_SKIP_IO_TCL": "3_1_place_gp_skip_io",
    "POST_GLOBAL_PLACE_SKIP_IO_TCL": "3_1_place_gp_skip_io",
    "PRE_IO_PLACEMENT_TCL": "3_2_place_iop", "POST_IO_PLACEMENT_TCL": "3_2_place_iop",
    "PRE_GLOBAL_PLACE_TCL": "3_3_place_gp", "POST_GLOBAL_PLACE_TCL": "3_3_place_gp",
    "PRE_RESIZE_TCL": "3_4_place_resized", "POST_RESIZE_TCL": "3_4_place_resized",
    "PRE_DETAIL_PLACE_TCL": "3_5_place_dp", "POST_DETAIL_PLACE_TCL": "3_5_place_dp",
    "PRE_CTS_TCL": "4_1_cts", "POST_CTS_TCL": "4_1_cts",
    # The engine's clock procedures, read by its tree step and again at global route
    "REBALANCE_TCL": "4_1_cts",
    # The flow's own SDC is read again only after the tree is built.
    "FUNC_SDC": "4_1_cts",
    "PRE_GLOBAL_ROUTE_TCL": "5_1_grt", "POST_GLOBAL_ROUTE_TCL": "5_1_grt",
    "PRE_DETAIL_ROUTE_TCL": "5_2_route", "POST_DETAIL_ROUTE_TCL": "5_2_route",
    "PRE_FILLCELL_TCL": "5_3_fillcell", "POST_FILLCELL_TCL": "5_3_fillcell",
    "PRE_DENSITY_FILL_TCL": "6_1_fill", "POST_DENSITY_FILL_TCL": "6_1_fill",
    "PRE_FINAL_REPORT_TCL": "6_report", "POST_FINAL_REPORT_TCL": "6_report",
}

# Project scripts that a step's own scripts source, by design and step
SOURCED = {
    ("slic_engine", "5_1_grt"): ["flow/scripts/slvt_swap.tcl"],
    ("slic_engine", "5_2_route"): ["flow/scripts/slvt_swap.tcl", "flow/scripts/extract_spef.tcl",
                                   "flow/slic_engine/rebalance.tcl"],
}

# Settings that ORFS assigns to no stage and that only placed views need. The netlist does not
# depend on them.
LAYOUT_ONLY = {"ADDITIONAL_LEFS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "TILE_VIEWS", "TILE_VIEW_SOURCE",
               "SLOW_BLOCK_LIBS", "FAST_BLOCK_LIBS"}

# Settings that ORFS derives from ADDITIONAL_GDS and the platform's GDS, which only the GDS merge
# reads
GDS_ONLY = {"ADDITIONAL_GDSOAS", "GDSOAS_FILES", "GDS_FILES", "ADDITIONAL_GDS"}

# Settings that name the run, not its content
# RESULTS_ODB, _DEF, _GDS, _OAS and _V list whatever outputs exist already, so they change as the
# flow runs.
IGNORED = {"DESIGN_CONFIG", "WORK_HOME", "FLOW_VARIANT", "OBJECTS_DIR", "RESULTS_DIR",
           "RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V",
           "LOG_DIR", "REPORTS_DIR", "DESIGN_DIR", "SCRIPTS_DIR", "UTILS_DIR",
           "PLATFORM_DIR", "FLOW_HOME", "RUN_SCRIPT", "RUN_LOG_NAME_STEM",
           # The project's own thread settings, which make passes on to ORFS when they are given
           # on its command line; the thread count that a step runs at is keyed as threads=
           "ENGINE_CORES", "SIDE_CORES"}


def say(text):
    print(f"flow: {text}", flush=True)


class Run:
    def __init__(self, design, variant, threads, settings):
        self.design = design
        self.variant = variant
        self.threads = threads
        self.settings = settings
        self.config = PROJECT / "flow" / design / "config.mk"
        self.results = BUILD / "results" / PLATFORM / design / variant
        self.objects = BUILD / "objects" / PLATFORM / design / variant
        self.stamps = BUILD / "stamps" / design / variant
        self.own = tuple(str(BUILD / kind / PLATFORM / design / variant)
                         for kind in ("results", "objects", "logs", "reports"))
        self.file_keys = {}
        self.values = None
        stages = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
        self.stages = {name: entry.get("stages") for name, entry in stages.items()}

    def make_args(self):
        args = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
                f"DESIGN_CONFIG={self.config}", f"WORK_HOME={BUILD}",
                f"FLOW_VARIANT={self.variant}", f"NUM_CORES={self.threads}"]
        args += [f"{name}={value}" for name, value in self.settings]
        return args

    def load_values(self):
        if self.values is not None:
            return
        subprocess.run(self.make_args() + ["vars"], cwd=PROJECT, check=True,
                       stdout=subprocess.DEVNULL)
        self.values = {}
        pattern = re.compile(r'^export (\w+)="(.*)"$')
        for line in (self.objects / "vars.sh").read_text().splitlines():
            found = pattern.match(line)
            if found:
                self.values[found[1]] = found[2].replace("${FLOW_HOME}", str(FLOW_HOME))

    def counts_in(self, name, stage, step):
        if name in IGNORED:
            return False
        if name in STEP_HOOKS:
            return STEP_HOOKS[name] == step
        if name in GDS_ONLY:
            return step == "6_gds"
        if name in LAYOUT_ONLY:
            return stage != "synth"
        stages = self.stages.get(name)
        return not stages or "All stages" in stages or stage in stages

    def file_key(self, path):
        if path not in self.file_keys:
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            self.file_keys[path] = digest.hexdigest()
        return self.file_keys[path]

    # A step's key covers the settings that ORFS gives its stage, the content of every file
    # those settings name, and the key of the step before it. A step runs again only when its
    # key changes. File dates play no part.
    def key(self, previous, name, stage, files=()):
        self.load_values()
        material = [f"{previous}\n{name}\nthreads={self.threads}\n"]
        for variable in sorted(self.values):
            if not self.counts_in(variable, stage, name):
                continue
            value = self.values[variable]
            material.append(f"{variable}={value}\n")
            for token in value.split():
                # The run's own results are outputs, not inputs.
                if os.path.isfile(token) and not token.startswith(self.own):
                    material.append(f"  {token} {self.file_key(token)}\n")
        for path in files:
            material.append(f"file {path} {self.file_key(path)}\n")
        self.material = "".join(material)
        return hashlib.sha256(self.material.encode()).hexdigest()

    def step(self, previous, name, stage, command, result, files=()):
        key = self.key(previous, name, stage, files)
        material = self.material
        stamp = self.stamps / f"{name}.key"
        done = (stamp.exists() and stamp.read_text().strip() == key
                and (self.results / result).exists())
        if done:
            say(f"{self.design} {self.variant} {name}: inputs unchanged, kept")
            return key
        say(f"{self.design} {self.variant} {name}: running")
        stamp.unlink(missing_ok=True)
        start = time.time()
        subprocess.run(command, cwd=PROJECT, check=True)
        seconds = time.time() - start
        self.stamps.mkdir(parents=True, exist_ok=True)
        stamp.write_text(key + "\n")
        # Keep what the key was made of, to find out later why a step ran again
        (self.stamps / f"{name}.inputs").write_text(material)
        with open(self.stamps / "times.txt", "a") as log:
            log.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {name} {seconds:.0f} s "
                      f"threads={self.threads}\n")
        say(f"{self.design} {self.variant} {name}: done in {seconds:.0f} s")
        return key

    def through(self, last):
        names = [entry[0] for entry in STEPS]
        if last not in names:
            raise SystemExit(f"unknown step {last}; steps: {' '.join(names)}")
        key = ""
        for name, stage, targets, result in STEPS[: names.index(last) + 1]:
            sourced = [PROJECT / path for path in SOURCED.get((self.design, name), [])]
            key = self.step(key, name, stage, self.make_args() + targets, result, sourced)
        return key

    def script(self, previous, name, stage, script, result, extra=(), files=()):
        command = self.make_args() + [f"RUN_SCRIPT={PROJECT / script}",
                                      f"RUN_LOG_NAME_STEM={name}", *extra, "run"]
        return self.step(previous, name, stage, command, result,
                         [PROJECT / script, *files])


def main():
    # Read the options
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("last", help="last flow step, or views, report or checks")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    options = parser.parse_args()
    settings = [tuple(item.split("=", 1)) for item in options.set]

    run = Run(options.design, options.variant, options.threads, settings)
    sdc = PROJECT / "flow" / "constraints" / f"{options.design}.func.sdc"
    flow_sdc = PROJECT / "flow" / "constraints" / f"{options.design}.flow.sdc"

    if options.last in ("views", "cts-views", "placed-views"):
        # Write the views after the step they come from
        # Placed views let the engine's floorplan start before the tile has a tree, and views
        # after the tree let the engine be built while the tile is routed.
        source, last = {"placed-views": ("3_place", "3_5_place_dp"),
                        "cts-views": ("4_cts", "4_1_cts"),
                        "views": ("6_final", "6_gds")}[options.last]
        key = run.through(last)
        for corner in ("slow", "fast", "typical"):
            key = run.script(key, f"views_{source}_{corner}", "generate_abstract",
                             "flow/scripts/views.tcl",
                             f"views_{source}/{options.design}_{corner}.lib",
                             [f"VIEW_CORNER={corner}", f"VIEW_SOURCE={source}"], [sdc, flow_sdc])
    elif options.last in ("eco", "eco-views"):
        # Run the ECO variant from the routed base run, then its final report and GDS
        # The engine's ECO extracts the routed database itself, so its base run stops after fill;
        # its final report and GDS took about 10 minutes that nothing reads.
        key = run.through("6_1_fill" if options.design == "slic_engine" else "6_gds")
        eco = Run(options.design, "eco", options.threads, settings)
        source = BUILD / "results" / PLATFORM / options.design / "base"
        # The engine's ECO sources the shared threshold swap
        sourced = ([PROJECT / "flow/scripts/slvt_swap.tcl", PROJECT / "flow/scripts/extract_spef.tcl"]
                   if options.design == "slic_engine" else [])
        key = eco.script(key, "eco", "final", f"flow/{options.design}/eco.tcl", "6_1_fill.odb",
                         [f"ECO_SOURCE={source}"], sourced)
        key = eco.step(key, "6_report", "final", eco.make_args() + ["do-6_report"], "6_final.odb")
        key = eco.step(key, "6_gds", "final", eco.make_args() + ["do-gds"], "6_final.gds")
        if options.last == "eco-views":
            for corner in ("slow", "fast", "typical"):
                key = eco.script(key, f"views_6_final_{corner}", "generate_abstract",
                                 "flow/scripts/views.tcl", f"views_6_final/{options.design}_{corner}.lib",
                                 [f"VIEW_CORNER={corner}", "VIEW_SOURCE=6_final"], [sdc, flow_sdc])
    elif options.last == "report":
        # Report on the placed level
        key = run.through("3_5_place_dp")
        run.script(key, "report_place", "place", "flow/scripts/report_place.tcl",
                   "report_place.done", [], [sdc, flow_sdc])
    elif options.last == "checks":
        # The checks run every time, so that a pass is always one just seen.
        run.through("3_5_place_dp")
        say(f"{options.design} {options.variant} ci_checks: running")
        subprocess.run(run.make_args() + [f"RUN_SCRIPT={PROJECT / 'flow/scripts/ci_checks.tcl'}",
                                          "RUN_LOG_NAME_STEM=ci_checks", "run"],
                       cwd=PROJECT, check=True)
    else:
        run.through(options.last)


if __name__ == "__main__":
    try:
        main()
    except subprocess.CalledProcessError as error:
        say(f"failed: {shlex.join(str(part) for part in error.cmd[-2:])} (exit {error.returncode})")
        sys.exit(1)
