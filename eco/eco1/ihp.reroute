# Nets whose wires the IHP ECO removes up front, besides the touched ones.
# None: the router has not stopped with DRT-1231 on this database.
