[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "FF"]
