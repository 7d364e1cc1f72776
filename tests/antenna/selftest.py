# ==============================================================================
# selftest.py: scripts/antenna_strict.py on three small generated layouts
# ==============================================================================
# Run as: $PYTHON_EXE tests/antenna/selftest.py WORK
#
# Writes three GDS files into WORK and runs the antenna check on each. Each
# holds one transistor gate of 0.04 um2 whose polysilicon reaches, through a
# contact, a Metal1 plate of 100 um2 (ratio 2,500 against the limit of 200):
#   bare     no diffusion on the net: the check must fail;
#   joined   1 um2 of diffusion under the plate, joined on Metal1: must pass;
#   high     the same diffusion joined only through Via1 and Metal2, so that
#            the plate's Metal1 counts unprotected: must fail, while the
#            kit's own deck, run on it as installed, must report nothing,
#            since it takes any diffusion on the net as a diode.
# The test fails when a verdict differs from the expected one or when the
# check gives no verdict.

import os
import subprocess
import sys

import klayout.db as kdb

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0),
          "metal2": (10, 0), "via1": (19, 0)}


def write(path, variant):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        top.shapes(index[layer]).insert(kdb.DBox(x1, y1, x2, y2))

    # Gate: activ 0.2 x 0.2 under a polysilicon line, no source or drain
    box("activ", 0.0, 0.0, 0.2, 0.2)
    box("gatpoly", 0.0, -0.5, 0.2, 2.0)
    box("cont", 0.02, 1.7, 0.18, 1.86)
    box("metal1", -5.0, 1.5, 5.0, 11.5)
    if variant == "joined":
        box("activ", 3.0, 5.0, 4.0, 6.0)
        box("cont", 3.42, 5.42, 3.58, 5.58)
    elif variant == "high":
        box("activ", 20.0, 5.0, 21.0, 6.0)
        box("cont", 20.42, 5.42, 20.58, 5.58)
        box("metal1", 19.5, 4.5, 21.5, 6.5)
        box("via1", 20.4, 5.9, 20.6, 6.1)
        box("via1", 4.4, 5.9, 4.6, 6.1)
        box("metal2", 4.2, 5.7, 20.8, 6.3)
    layout.write(path)


def main():
    work = os.path.abspath(sys.argv[1])
    os.makedirs(work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "antenna_strict.py")
    expected = {"bare": "FAIL", "joined": "PASS", "high": "FAIL"}
    failures = 0
    for variant, verdict in expected.items():
        gds = os.path.join(work, f"{variant}.gds")
        write(gds, variant)
        run = subprocess.run([sys.executable, script, gds, "antenna_test", os.path.join(work, variant),
                              "--threads", "1"], capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith("antenna_strict: PASS")
                 or line.startswith("antenna_strict: FAIL")]
        got = "PASS" if run.returncode == 0 and lines and "PASS" in lines[-1] else \
              "FAIL" if run.returncode == 1 and lines and "antenna items" in lines[-1] else "NONE"
        items = [line.strip() for line in run.stdout.splitlines() if line.startswith("  Ant")]
        status = "ok" if got == verdict else "WRONG"
        print(f"antenna selftest {variant}: expected {verdict}, got {got} ({len(items)} gates listed) {status}")
        for item in items:
            print(f"    {item}")
        if got != verdict:
            failures += 1
            print(run.stdout[-2000:])
    # The kit's deck as installed on the same layout
    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                        "tech", "drc", "rule_decks", "antenna.drc")
    report = os.path.join(work, "high_kit.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.join(work, 'high.gds')}",
                          "-rd", "topcell=antenna_test", "-rd", f"report={report}",
                          "-rd", f"log={os.path.join(work, 'high_kit.log')}", "-rd", "threads=1"],
                         capture_output=True, text=True)
    sys.path.insert(0, os.path.dirname(script))
    import antenna_strict
    if run.returncode != 0 or not os.path.isfile(report):
        print(f"antenna selftest high, kit deck: no report (status {run.returncode}) WRONG")
        failures += 1
    else:
        _categories, kit_items = antenna_strict.read_report(report)
        status = "ok" if not kit_items else "WRONG"
        print(f"antenna selftest high, kit deck: expected 0 items, got {len(kit_items)} {status}")
        failures += 0 if not kit_items else 1
    if failures:
        print(f"antenna selftest: FAIL, {failures} of {len(expected) + 1} verdicts wrong")
        sys.exit(1)
    print(f"antenna selftest: PASS, {len(expected) + 1} verdicts as expected")


if __name__ == "__main__":
    main()
