[frozen]
start = "build/base/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final drop keeps the base revision's die, core and pins"
