[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
corners = ["SS", "FF"]
