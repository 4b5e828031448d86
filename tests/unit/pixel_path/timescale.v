// Time unit of the unit bench

`timescale 1ps/1ps
