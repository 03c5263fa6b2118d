"""A white canvas over a layout's die, drawn in micrometres, for the committed pictures."""

from PIL import Image, ImageDraw


class Canvas:
    def __init__(self, die, width):
        self.scale = width / die[2]
        self.height = int(die[3] * self.scale)
        self.image = Image.new("RGB", (width, self.height), "white")
        self.draw = ImageDraw.Draw(self.image)

    def xy(self, x, y):
        return (x * self.scale, self.height - y * self.scale)

    def box(self, x0, y0, x1, y1, **style):
        self.draw.rectangle([*self.xy(x0, y1), *self.xy(x1, y0)], **style)
