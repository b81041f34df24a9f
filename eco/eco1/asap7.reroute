# Nets whose wires the ASAP7 ECO removes up front, besides the touched ones.
# The router stopped on each with DRT-1231 (a pin without access point) in
# run asap7-eco1-1, ten minutes into its third pass.
_04396_
