read_db $::env(DESIGN)
set block [ord::get_db_block]

# Every other row goes, so the same cells stand on half the free area.
set index 0
foreach row [$block getRows] {
  if {$index % 2 == 1} {
    odb::dbRow_destroy $row
  }
  incr index
}
write_db $::env(OUT)
