# a clock report that names the tree stage's database, so that it disagrees with views of the final one
2s/^6_final\.odb /4_cts.odb /
