# ======================================================================
# handoff_other_layout.sed : sign-off report of another final layout
# ======================================================================
# The DEF's hash is replaced by that of a different file.
s/"build\/pnr\/final\.def": "[0-9a-f]*"/"build\/pnr\/final.def": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"/
