# Layout picture of a level's database, for the README
read_db $::env(PICTURE_DB)
gui::show "source flow/picture_view.tcl" false
