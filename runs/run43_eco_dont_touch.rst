Run 43: the ECO's layout with the repairs' do-not-touch restored
================================================================

``make eco-gds THREADS=8`` on a clone of commit 9a1febe with the ECO repair
script of commit 38d952d, reusing run 42's build folder, redid the ECO's repair,
route and GDS stages. The repairs now release after each step only the cells and
nets that they fixed, so a cell that the closed database keeps fixed stays so.

The repair log gave 4 delay cells on scan inputs, 113 nets routed again, 0
tracks of global route overflow and 0 antenna violations, and the ECO's GDS is
byte for byte that of run 42 (SHA-256 46bc35f9abb18dd8...). The sign-off
command was not run again, since its input is unchanged.
