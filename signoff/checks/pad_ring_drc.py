#!/usr/bin/env python3
# The kit's DRC decks, main and extra rules, on the pad ring cut out of the GDS.
# Sign-off's drc reads no cut inside the kit's pad cells, so shapes that the flow adds over them
# are judged here.
#
# The decks run twice: on the pad ring as built, and on the same cut with the ring cells alone
# (pad cells, fillers, corners and bond pads, without the flow's wiring, fill and seal ring).
# The ring cells break some of the kit's recommended rules by themselves (the bond pad against
# its I/O cell, TopVia2 under the bond pad's opening); those markers are listed, not counted.
# Every marker on a ring cell that the ring alone does not give is counted.
#
# Usage: $PYTHON_EXE signoff/checks/pad_ring_drc.py LAYOUT.gds TOPCELL RUN_DIR [THREADS]
import functools
import os
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

RING_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")

# The cut reaches 10 um past the ring cells, so that rules across their edges see both sides.
# Markers that touch no ring cell lie in the 10 um beyond, where the cut ends shapes; sign-off's
# drc judges that area on the whole die, and they are listed apart.
HALO_UM = 10.0

# One run takes 8 to 10 minutes at four threads here. KLayout has hung once in the extra rules
# (over an hour in one thread) and crashed once on exit, so a run that ends without a complete
# report within this time runs once more.
TIMEOUT_S = 1800


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if len(sys.argv) not in (4, 5):
    fail("usage: pad_ring_drc.py LAYOUT.gds TOPCELL RUN_DIR [THREADS]")
source = Path(sys.argv[1])
top_name = sys.argv[2]
run_root = Path(sys.argv[3]).resolve()
threads = int(sys.argv[4]) if len(sys.argv) == 5 else 4
if not source.is_file():
    fail(f"missing input {source}")
deck_dir = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
runner = deck_dir / "run_drc.py"
for path in (runner, deck_dir / "ihp-sg13g2.drc", deck_dir / "rule_decks" / "sg13g2_maximal.drc"):
    if not path.is_file():
        fail(f"missing kit file {path}")


class Cut:
    """The pad ring cut out of one copy of the layout, as built or with the ring cells alone."""

    def __init__(self, label, ring_alone):
        self.label = label
        self.run_dir = run_root / label
        self.layout = kdb.Layout()
        self.layout.read(str(source))
        top = self.layout.cell(top_name)
        if top is None:
            fail(f"no top cell {top_name} in {source}")
        self.dbu = self.layout.dbu
        self.ring = kdb.Region()
        self.counts = {}
        ring_instances = []
        for instance in top.each_inst():
            name = instance.cell.name
            kind = next((prefix for prefix in RING_CELLS if name.startswith(prefix)), None)
            if kind is None:
                continue
            self.ring.insert(instance.bbox())
            self.counts[kind] = self.counts.get(kind, 0) + 1
            ring_instances.append(instance.cell_inst)
        for kind in RING_CELLS:
            if self.counts.get(kind, 0) == 0:
                fail(f"no {kind}* cell in {top_name}")
        self.ring.merge()
        halo = int(round(HALO_UM / self.dbu))
        self.cut = (self.ring.sized(halo) & kdb.Region(top.bbox())).merged()
        boxes = [part.bbox() for polygon in self.cut.each()
                 for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids)]
        for box in boxes:
            if kdb.Region(box).area() != kdb.Polygon(box).area():
                fail("the cut does not split into boxes")
        self.boxes = len(boxes)
        source_cell = top
        if ring_alone:
            source_cell = self.layout.create_cell("ring_alone")
            for array in ring_instances:
                source_cell.insert(array)
        # One clip cell a box keeps the ring cells as instances, so the decks see each cell once.
        clips = self.layout.multi_clip(source_cell.cell_index(), boxes)
        self.window = self.layout.create_cell("pad_ring")
        for index in clips:
            self.window.insert(kdb.CellInstArray(index, kdb.Trans()))
        self.run_dir.mkdir(parents=True, exist_ok=True)
        for pattern in ("*.lyrdb", "*.log", "*.gds"):
            for old in self.run_dir.glob(pattern):
                old.unlink()
        self.path = self.run_dir / "pad_ring.gds"
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(self.window.cell_index())
        self.layout.write(str(self.path), options)

    def run(self):
        """Runs the kit's runner; a second time when the first run ends without a complete report,
        as when KLayout crashes on exit after writing its report. Returns what happened."""
        # Density is a rule over the whole die and stands in sign-off, so it is left out here.
        command = [os.environ.get("PYTHON_EXE", sys.executable), str(runner), f"--path={self.path}",
                   "--topcell=pad_ring", f"--run_dir={self.run_dir}", "--no_density", f"--mp={threads}"]
        lines = [f"{self.label}: " + " ".join(command)]
        for attempt in (1, 2):
            for pattern in ("*.lyrdb", "pad_ring_pad_ring_*.log", "drc_run_*.log"):
                for old in self.run_dir.glob(pattern):
                    old.unlink()
            with open(self.run_dir / f"run_drc_{attempt}.log", "w") as log:
                # The runner starts KLayout in processes of its own; a time-out ends them all.
                process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=self.run_dir,
                                           start_new_session=True)
                try:
                    returncode = process.wait(timeout=TIMEOUT_S)
                    problem = self.problem()
                    lines.append(f"  attempt {attempt}: exit code {returncode}, " + (problem or "report complete"))
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    problem = f"timed out after {TIMEOUT_S} s"
                    lines.append(f"  attempt {attempt}: {problem}")
            if problem is None:
                break
        return "\n".join(lines)

    def problem(self):
        """Why the run's report is not complete, or None.
        The kit's runner runs the main deck table by table and the extra rules as one deck, each
        with a log of its own, merges their reports into one and deletes the parts; a deck that
        crashes keeps its part out of the merge."""
        logs = {path.name[len("pad_ring_pad_ring_"):-len(".log")]: path
                for path in self.run_dir.glob("pad_ring_pad_ring_*.log")}
        if "sg13g2_maximal" not in logs:
            return "no log of the extra rules (sg13g2_maximal)"
        if len(logs) < 2:
            return "no log of the main rules"
        for deck, path in sorted(logs.items()):
            lines = path.read_text(errors="replace").strip().splitlines()
            if not lines or "completed in" not in lines[-1]:
                return f"deck {deck} did not complete ({path.name})"
        reports = sorted(self.run_dir.glob("*.lyrdb"))
        if [path.name for path in reports] != ["pad_ring_pad_ring_full.lyrdb"]:
            return ("expected the merged report pad_ring_pad_ring_full.lyrdb alone, found "
                    + (", ".join(path.name for path in reports) or "none") + " (a deck ended abnormally)")
        self.decks = len(logs)
        return None

    def load(self):
        problem = self.problem()
        if problem:
            fail(f"{self.label}: {problem} in {self.run_dir}")
        report = self.run_dir / "pad_ring_pad_ring_full.lyrdb"
        self.database = krdb.ReportDatabase("")
        try:
            self.database.load(str(report))
        except RuntimeError as error:
            fail(f"{self.label}: unreadable report {report.name}: {error}")

    def report_places(self, cell_id):
        """Places of a report cell in pad_ring along the references that the report keeps."""
        cell = self.database.cell_by_id(cell_id)
        if cell.name() == "pad_ring":
            return [kdb.DCplxTrans()]
        found = []
        for reference in cell.each_reference():
            found += [outer * reference.trans for outer in self.report_places(reference.parent_cell_id)]
        return found

    @functools.lru_cache(maxsize=None)
    def layout_places(self, name):
        """Every place of a cell of the written layout in pad_ring, in um."""
        target = self.layout.cell(name).cell_index()
        found = []
        iterator = kdb.RecursiveInstanceIterator(self.layout, self.window)
        iterator.targets = [target]
        while not iterator.at_end():
            if iterator.inst_cell().cell_index() == target:
                place = iterator.trans() * iterator.current_inst_element().specific_cplx_trans()
                found.append(place.to_itrans(self.dbu))
            iterator.next()
        return found

    @functools.lru_cache(maxsize=None)
    def placements(self, cell_id):
        """A report cell that the report places as the written layout does stands at every place
        of that cell with the same orientation when the report gives one; a cell that only the
        decks made stands where the report's references put it."""
        cell = self.database.cell_by_id(cell_id)
        example = self.report_places(cell_id)
        if not example:
            fail(f"{self.label}: cell {cell.name()} has no place in pad_ring")
        if cell.name() != "pad_ring" and self.layout.has_cell(cell.name()):
            every = self.layout_places(cell.name())
            if cell.variant():
                every = [place for place in every if place.to_s().split()[0] == cell.variant()]
            if all(any(place.to_s() == other.to_s() for other in every) for place in example):
                return every
        return example

    def markers(self):
        """(rule, shape key, shape) of every marker at every place, in database units of pad_ring."""
        found = []
        for item in self.database.each_item():
            rule = self.database.category_by_id(item.category_id()).name()
            local = []
            for value in item.each_value():
                if value.is_polygon():
                    local.append(value.polygon())
                elif value.is_box():
                    local.append(kdb.DPolygon(value.box()))
                elif value.is_edge_pair():
                    local.append(kdb.DPolygon(value.edge_pair().bbox().enlarged(0.001, 0.001)))
                elif value.is_edge():
                    local.append(kdb.DPolygon(value.edge().bbox().enlarged(0.001, 0.001)))
                elif value.is_string() or value.is_text() or value.is_float():
                    continue
                else:
                    fail(f"{self.label}: marker of rule {rule} with a value that is not a shape: {value}")
            if not local:
                fail(f"{self.label}: marker of rule {rule} without a place")
            for trans in self.placements(item.cell_id()):
                shape = kdb.Region()
                for polygon in local:
                    shape.insert((trans * polygon).to_itype(self.dbu))
                shape.merge()
                key = (rule, tuple(sorted(str(polygon) for polygon in shape.each())))
                found.append((rule, key, shape))
        return found


built = Cut("built", ring_alone=False)
alone = Cut("ring_alone", ring_alone=True)
print(f"ring cells: {', '.join(f'{built.counts[kind]} {kind}*' for kind in RING_CELLS)}; "
      f"cut {built.cut.area() * built.dbu * built.dbu / 1e6:.3f} mm2 in {built.boxes} boxes")
with ThreadPoolExecutor(max_workers=2) as pool:
    for lines in pool.map(lambda cut: cut.run(), (built, alone)):
        print("run " + lines)
for cut in (built, alone):
    cut.load()
    print(f"{cut.label}: decks completed: sg13g2_maximal and {cut.decks - 1} tables of the main deck")

own = {}
for rule, key, shape in alone.markers():
    if not shape.interacting(alone.ring).is_empty():
        own[key] = rule
own_rules = {}
for rule in own.values():
    own_rules[rule] = own_rules.get(rule, 0) + 1

counted = {}
listed = {}
outside = {}
places = {}
for rule, key, shape in built.markers():
    if shape.interacting(built.ring).is_empty():
        outside[rule] = outside.get(rule, 0) + 1
    elif key in own:
        listed[rule] = listed.get(rule, 0) + 1
    else:
        counted[rule] = counted.get(rule, 0) + 1
        places.setdefault(rule, []).append(shape.bbox())

for rule in sorted(counted):
    print(f"counted: {rule} {counted[rule]} markers")
    for box in places[rule][:5]:
        print(f"  at ({box.left * built.dbu:.3f}, {box.bottom * built.dbu:.3f}) "
              f"to ({box.right * built.dbu:.3f}, {box.top * built.dbu:.3f})")
for rule in sorted(own_rules):
    print(f"not counted: {listed.get(rule, 0)} markers of {rule} that the ring cells give alone "
          f"({own_rules[rule]} there)")
for rule in sorted(outside):
    print(f"not counted: {outside[rule]} markers of {rule} beyond the ring cells, where the cut ends shapes "
          f"and sign-off's drc judges the whole die")
if counted:
    fail(f"{sum(counted.values())} markers of {len(counted)} rules on the pad ring")
print("PASS: pad ring DRC, main and extra rules")
