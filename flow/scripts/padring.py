import odb

# The pad's outer edge faces the die edge: south pads stand upright, the
# others are turned so that their bond side points out.
ORIENT = {"south": "R0", "east": "R90", "north": "R180", "west": "R270"}
CORNERS = {"south_west": "R0", "south_east": "MY", "north_west": "MX", "north_east": "R180"}
FILLERS = [("sg13g2_Filler10000", 50.0), ("sg13g2_Filler4000", 20.0), ("sg13g2_Filler2000", 10.0),
           ("sg13g2_Filler1000", 5.0), ("sg13g2_Filler400", 2.0), ("sg13g2_Filler200", 1.0)]


class PadRing:
    def __init__(self, fp, die, offset, pad_height, pad_width, bondpad, site):
        self.fp = fp
        self.block = fp.block
        self.database = self.block.getDataBase()
        self.die = die
        self.offset = offset
        self.height = pad_height
        self.width = pad_width
        self.bondpad = bondpad
        self.site = site
        self.fillers = 0

    def master(self, name):
        master = self.database.findMaster(name)
        if master is None:
            raise SystemExit(f"padring: no master {name}")
        return master

    def inner_length(self, side):
        """Length of a side between its two corner cells."""
        x0, y0, x1, y1 = self.die
        extent = x1 - x0 if side in ("south", "north") else y1 - y0
        return extent - 2 * (self.offset + self.height)

    def put(self, inst, side, along, length):
        """Place a ring cell whose extent along the side starts at 'along'."""
        x0, y0, x1, y1 = self.die
        start = self.offset + self.height
        if side == "south":
            lower_left = (x0 + start + along, y0 + self.offset)
        elif side == "north":
            lower_left = (x0 + start + along, y1 - self.offset - self.height)
        elif side == "west":
            lower_left = (x0 + self.offset, y0 + start + along)
        else:
            lower_left = (x1 - self.offset - self.height, y0 + start + along)
        self.fp.place(inst, lower_left[0], lower_left[1], ORIENT[side])

    def fill(self, side, start, end):
        """Close a gap along a side with the widest fillers that fit.

        The cells join by abutment, so a gap that the narrowest filler cannot
        close, or a cell over its neighbour, stops the floorplan.
        """
        for value in (start, end):
            if abs(value / self.site - round(value / self.site)) > 1e-6:
                raise SystemExit(f"padring: {side} edge at {value:.3f} um is off the {self.site} um I/O site grid")
        if end < start - 1e-6:
            raise SystemExit(f"padring: {side} cells overlap by {start - end:.3f} um at {end:.3f} um")
        position = start
        for name, width in FILLERS:
            while end - position >= width - 1e-6:
                inst = odb.dbInst_create(self.block, self.master(name), f"io_fill_{side}_{self.fillers}")
                self.fillers += 1
                self.put(inst, side, position, width)
                position += width
        if end - position > 1e-6:
            raise SystemExit(f"padring: {side} leaves a {end - position:.3f} um gap at {position:.3f} um")

    def bond(self, pad, side):
        """A bond pad outside the pad, joined to the pad's outer pin."""
        inst = odb.dbInst_create(self.block, self.master(self.bondpad), f"{pad.getName()}_bond")
        x0, y0, x1, y1 = self.fp.bbox_um(pad)
        size = self.fp.um(inst.getMaster().getWidth())
        inset = (self.width - size) / 2
        if side == "south":
            corner = (x0 + inset, y0 - size)
        elif side == "north":
            corner = (x0 + inset, y1)
        elif side == "west":
            corner = (x0 - size, y0 + inset)
        else:
            corner = (x1, y0 + inset)
        self.fp.place(inst, corner[0], corner[1], ORIENT[side])
        outer = pad.findITerm("pad")
        if outer is not None and outer.getNet() is not None:
            inst.findITerm("pad").connect(outer.getNet())
        return inst

    def corners(self):
        x0, y0, x1, y1 = self.die
        low, high = self.offset, self.offset + self.height
        spots = {"south_west": (x0 + low, y0 + low), "south_east": (x1 - high, y0 + low),
                 "north_west": (x0 + low, y1 - high), "north_east": (x1 - high, y1 - high)}
        for corner, (x, y) in spots.items():
            inst = odb.dbInst_create(self.block, self.master("sg13g2_Corner"), f"io_corner_{corner}")
            self.fp.place(inst, x, y, CORNERS[corner])
