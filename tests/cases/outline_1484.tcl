# Die of 193.86 x 130.68 um, 1.484:1

set block [ord::get_db_block]
$block setDieArea [odb::Rect 0 0 193860 130680]
