// Bench time unit

`timescale 1ps/1ps
