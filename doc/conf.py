project = "Neiva-DEMOD"
root_doc = "index"
exclude_patterns = []
