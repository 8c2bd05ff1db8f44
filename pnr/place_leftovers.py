# Cells left unplaced by the placer, bound to the nearest free legal site, run by nextpnr-ecp5 --pre-route
#
# With the shell locked, the static placer's legaliser has left a few
# flip-flops whose inputs come from shell cells without a location and
# without an error, and the router then stops on an assertion. Each such cell
# goes to the free site nearest the cell that drives its first placed
# data input, where the slice still accepts it.
leftovers = []
for name, cell in ctx.cells:
    if cell.bel is None or str(cell.bel) == "":
        leftovers.append(name)

if leftovers:
    sites = {}
    kinds = {str(ctx.cells[name].type) for name in leftovers}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in kinds:
            sites.setdefault(kind, []).append(bel)

    for name in leftovers:
        cell = ctx.cells[name]
        # Data inputs first, because the clock's driver sits at a global buffer
        anchor = None
        for wanted in ("DI", "M", "A", "B", "C", "D", "CE", "LSR"):
            if anchor is not None:
                break
            for port_name, port in cell.ports:
                net = port.net
                if port_name == wanted and net is not None and net.driver.cell is not None and \
                        net.driver.cell.bel is not None and str(net.driver.cell.bel) != "":
                    anchor = ctx.getBelLocation(net.driver.cell.bel)
                    break
        if anchor is None:
            raise SystemExit(f"place_leftovers: {name} has no placed driver to start from")

        def distance(bel):
            location = ctx.getBelLocation(bel)
            return abs(location.x - anchor.x) + abs(location.y - anchor.y)

        for bel in sorted(sites[str(cell.type)], key=distance):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
            if ctx.isBelLocationValid(bel, False):
                print(f"place_leftovers: {name} at {bel}, {distance(bel)} tiles from its driver")
                break
            ctx.unbindBel(bel)
        else:
            raise SystemExit(f"place_leftovers: no free legal site for {name}")
print(f"place_leftovers: {len(leftovers)} cells placed")
