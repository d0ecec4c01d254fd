# Anchors chosen in place of a net's driver for the branch of metal revision 1. Each is the
# load pin where the branch joins the net; the reason follows the pin.
# net      instance  pin  reason
_032290_   _109743_  C    the branch off the driver's pin ended beside the line end of net11108 on M2 (end-of-line spacing)
