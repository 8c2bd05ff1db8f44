# Hard-block anchors (with ANCHORS=1) and shell lock, run by nextpnr-ecp5 --pre-place
#
# The static placer fixes block RAMs and multipliers early and then spreads
# each unit's logic along them, so at 70 to 75% fill it drew single engines
# over half the die. We bind every engine's and the channelizer's and power
# unit's block RAMs and multipliers to the sites nearest the middle of a box
# of its own, and the placer gathers each unit's logic around them. Only the
# hard blocks are bound; logic cells stay free, because region constraints
# on logic left the static placer's legaliser running for over 40 minutes.
# Each box spans a multiplier row (y 10, 34, 58) and a block RAM row (y 22,
# 46, 70, 82). The same boxes serve both images, with each C/I engine in the
# box of the BCCH engine on its port.
import os

BOXES = [
    ("channelizer", ["u_channelizer."], 2, 5, 40, 40),
    ("power unit", ["u_dsp."], 2, 41, 40, 93),
    ("sync-burst engine 0", ["sync_engine[0]."], 41, 2, 82, 25),
    ("sync-burst engine 2", ["sync_engine[2]."], 83, 2, 124, 25),
    ("engine 5", ["bcch[5].", "ci_engine[5]."], 41, 26, 68, 52),
    ("engine 7", ["bcch[7].", "ci_engine[7]."], 69, 26, 96, 52),
    ("engine 6", ["bcch[6].", "ci_engine[6]."], 97, 26, 124, 52),
    ("sync-burst engine 1", ["sync_engine[1]."], 41, 53, 68, 79),
    ("sync-burst engine 3", ["sync_engine[3]."], 69, 53, 96, 79),
    ("engine 4", ["bcch[4].", "ci_engine[4]."], 97, 53, 124, 79),
]
HARD = ("DP16KD", "MULT18X18D")

anchors = os.environ.get("ANCHORS", "0") == "1"

sites = {kind: [] for kind in HARD}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in sites:
        location = ctx.getBelLocation(bel)
        sites[kind].append((location.x, location.y, location.z, bel))

cells = {kind: [] for kind in HARD}
for name, cell in ctx.cells:
    if str(cell.type) in cells:
        cells[str(cell.type)].append(name)

for box, prefixes, x0, y0, x1, y1 in BOXES if anchors else []:
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    for kind in HARD:
        mine = sorted(name for name in cells[kind] if any(name.startswith(prefix) for prefix in prefixes))
        free = sorted((site for site in sites[kind]
                       if x0 <= site[0] <= x1 and y0 <= site[1] <= y1 and ctx.checkBelAvail(site[3])),
                      key=lambda site: (abs(site[0] - middle_x) + abs(site[1] - middle_y), site[0], site[1], site[2]))
        placed = 0
        for name in mine:
            cell = ctx.cells[name]
            for site in free:
                if not ctx.checkBelAvail(site[3]):
                    continue
                ctx.bindBel(site[3], cell, STRENGTH_USER)
                if ctx.isBelLocationValid(site[3], False):
                    placed += 1
                    break
                ctx.unbindBel(site[3])
            else:
                raise SystemExit(f"floorplan: no site left in {box} for {name}")
        print(f"floorplan: {placed} {kind} of {box} bound in x {x0}..{x1}, y {y0}..{y1}")

# Shell placement from the Decode image, when SHELL_PLACEMENT names it. Every
# shell cell of this design must be in the file with the same type, and the
# other way round, because the shell's netlist is the same in both images.
# The carry cells that the packer adds to the shell's chains are locked too,
# found by their distance along the chain (pnr/shell_placement.py): a chain
# with some cells locked and others free crashed nextpnr's placers.
def carry_key(cell):
    for step_port, sign in (("FCI", "+"), ("FCO", "-")):
        current, steps = cell, 0
        while True:
            port = current.ports[step_port] if step_port in current.ports else None
            net = port.net if port is not None else None
            if net is None:
                break
            if step_port == "FCI":
                neighbours = [net.driver.cell] if net.driver.cell is not None else []
            else:
                neighbours = []
                for user in net.users:
                    neighbours.append(user.cell)
            if len(neighbours) != 1:
                break
            current, steps = neighbours[0], steps + 1
            if current.name.startswith("u_shell."):
                return f"carry:{current.name}{sign}{steps}"
    return None


placement = os.environ.get("SHELL_PLACEMENT")
if placement:
    locked = {}
    for line in open(placement):
        name, kind, bel = line.split()
        locked[name] = (kind, bel)
    seen = 0
    for name, cell in ctx.cells:
        if name.startswith("u_shell."):
            key = name
        elif str(cell.type) == "TRELLIS_COMB":
            key = carry_key(cell)
            if key is None:
                continue
        else:
            continue
        if key not in locked or locked[key][0] != str(cell.type):
            raise SystemExit(f"floorplan: shell cell {key} ({cell.type}) is not in {placement}")
        cell.setAttr("BEL", locked[key][1])
        seen += 1
    if seen != len(locked):
        raise SystemExit(f"floorplan: {placement} has {len(locked)} shell and carry cells, the design {seen}")
    print(f"floorplan: {seen} shell and carry cells locked from {placement}")
