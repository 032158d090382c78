import hashlib
import os
import subprocess
import sys

handoff, top = sys.argv[1], sys.argv[2]

# FILES
# Name, the stage and corner it comes from, and what the chip should know of it
files = [
    (f"{top}.gds", "final", "-", "layout merged with the kit's cells. The SRAM cells (fake*) are empty, "
     "since the kit has no SRAM layout, and the chip merges its own SRAM layouts"),
    (f"{top}.lef", "final", "-", "abstract with M1 to M6 closed and M7 closed between the VDD and VSS straps. "
     "M8 and M9 are free, and so is the 12 x 12 um keep-out at the north-west corner on every layer"),
    (f"{top}.v", "final", "-", "netlist as routed, with the scan chains and without fill or tap cells"),
    (f"{top}.spef", "final", "-", "parasitics for every corner, since the kit has one set of extraction rules"),
    ("func.sdc", "final", "slow, fast", "functional constraints, reference pins resolved on the routed block"),
    ("shift.sdc", "final", "slow, fast", "scan shift constraints, reference pins resolved on the routed block"),
]
for corner in ("SS", "TT", "FF"):
    files.append((f"{top}_{corner}.lib", "final", corner, "timing model of mode func from the constraints without drivers, "
                  "derates or the latency-free reset bounds, with the insertion delay as clock tree paths"))
for corner in ("SS", "TT", "FF"):
    files.append((f"{top}_shift_{corner}.lib", "final", corner, "timing model of mode shift, made as the func one, "
                  "with the arcs of scan_en and of every chain's scan_in and scan_out"))
for corner in ("SS", "TT", "FF"):
    files.append((f"clocks_{corner}.txt", "final", corner, "insertion delay and skew of clk and ring_clk in mode func"))
for corner in ("SS", "TT", "FF"):
    files.append((f"clocks_shift_{corner}.txt", "final", corner, "insertion delay and skew of clk and ring_clk in mode shift"))

# COMMIT
# The tree counts as changed when git shows any change, untracked files included. The status runs
# without optional locks, so that it never rewrites the index.
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
if status.strip():
    commit += "+changes"

missing = [name for name, *rest in files if not os.path.exists(os.path.join(handoff, name))]
if missing:
    sys.exit(f"manifest: missing from {handoff}: {' '.join(missing)}")

print(f"Hand-off views of {top}, commit {commit}")
print()
print(f"{'file':<22} {'stage':<6} {'corner':<11} {'sha256':<16} contents")
for name, stage, corner, contents in files:
    digest = hashlib.sha256()
    with open(os.path.join(handoff, name), "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            digest.update(chunk)
    print(f"{name:<22} {stage:<6} {corner:<11} {digest.hexdigest()[:16]} {contents}")
